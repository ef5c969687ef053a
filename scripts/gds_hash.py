#!/usr/bin/env python3
"""GDS hash without write times"""

import hashlib
import struct
import sys

# Zero the dates of BGNLIB and BGNSTR, which hold the time the stream was written
DATED = {0x01, 0x05}

for path in sys.argv[1:]:
    data = bytearray(open(path, "rb").read())
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_hash: {path}: record cut short at byte {offset}")
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4:
            sys.exit(f"gds_hash: {path}: record of {length} bytes at byte {offset}")
        if record in DATED:
            data[offset + 4:offset + 28] = bytes(24)
        offset += length
        if record == 0x04:
            break
    print(f"{hashlib.sha256(data).hexdigest()}  {path} (dates zeroed)")
