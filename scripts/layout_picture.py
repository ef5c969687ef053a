#!/usr/bin/env python3
# Placement picture from DEF

import argparse
import struct
import sys
import zlib

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_floorplan import read_def, read_lef  # noqa: E402

BACKGROUND = (20, 20, 28)
CORE = (52, 56, 66)
CELL = (230, 120, 60)
TAP = (90, 90, 110)
MEMORY = (150, 210, 120)
PARTITION = (90, 140, 210)
OUTLINE = (240, 240, 240)
PIN = (250, 230, 80)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"picture: reading {arguments.def_path}", flush=True)
    macros = read_lef(arguments.lef)
    design = read_def(arguments.def_path)
    x0, y0, x1, y1 = design["die"]
    scale = arguments.width / (x1 - x0)
    width = arguments.width
    height = max(1, int(round((y1 - y0) * scale)))
    pixels = bytearray(BACKGROUND * (width * height))
    density = [0.0] * (width * height)

    def fill(bx0, by0, bx1, by1, colour):
        px0 = max(0, int((bx0 - x0) * scale))
        px1 = min(width, max(px0 + 1, int((bx1 - x0) * scale)))
        py0 = max(0, int((y1 - by1) * scale))
        py1 = min(height, max(py0 + 1, int((y1 - by0) * scale)))
        for py in range(py0, py1):
            for px in range(px0, px1):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    def outline(bx0, by0, bx1, by1):
        fill(bx0, by0, bx1, by0 + 1 / scale, OUTLINE)
        fill(bx0, by1 - 1 / scale, bx1, by1, OUTLINE)
        fill(bx0, by0, bx0 + 1 / scale, by1, OUTLINE)
        fill(bx1 - 1 / scale, by0, bx1, by1, OUTLINE)

    # draw the core rows
    for row in design["rows"]:
        fill(*row, CORE)

    # add up standard-cell area per pixel
    blocks = []
    for name, (master, x, y, orient) in design["components"].items():
        if x is None or master not in macros:
            continue
        size_x, size_y = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        kind = macros[master]["class"]
        if kind.startswith("BLOCK"):
            blocks.append((x, y, x + size_x, y + size_y, master))
            continue
        if "WELLTAP" in kind or "SPACER" in kind:
            continue
        px = min(width - 1, max(0, int((x + size_x / 2 - x0) * scale)))
        py = min(height - 1, max(0, int((y1 - y - size_y / 2) * scale)))
        density[py * width + px] += size_x * size_y * scale * scale

    # shade pixels by cell density
    for index, value in enumerate(density):
        if value > 0:
            share = min(1.0, value)
            base = pixels[index * 3:index * 3 + 3]
            pixels[index * 3:index * 3 + 3] = bytes(int(b + (c - b) * share) for b, c in zip(base, CELL))

    # draw macros and partitions on top
    for bx0, by0, bx1, by1, master in blocks:
        fill(bx0, by0, bx1, by1, MEMORY if master.startswith("fake") else PARTITION)
        outline(bx0, by0, bx1, by1)

    # mark the pins
    for layer, px, py in design["pins"].values():
        if px is not None:
            fill(px - 1 / scale, py - 1 / scale, px + 1 / scale, py + 1 / scale, PIN)

    outline(x0, y0, x1, y1)
    write_png(arguments.out, width, height, pixels)
    print(f"picture: wrote {arguments.out} ({width} x {height})", flush=True)


if __name__ == "__main__":
    main()
