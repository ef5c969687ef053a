#!/usr/bin/env python3
# Netlist cell-mix check

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 32.0
WITHDRAWN_MACRO = "fakeram_256x128"

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "always", "logic", "parameter"}


def instances(path):
    text = open(path).read()
    masters = Counter()
    modules = set(re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.M))
    for master, _ in INSTANCE.findall(text):
        if master not in KEYWORDS:
            masters[master] += 1
    return masters, modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    failed = 0
    passed = 0
    for path in arguments.netlists:
        masters, modules = instances(path)
        cells = {cell: count for cell, count in masters.items() if cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL", "_ASAP7_75t_SRAM"))}
        total = sum(cells.values())
        slvt = sum(count for cell, count in cells.items() if cell.endswith("_SL"))
        share = 100.0 * slvt / total if total else 0.0
        print(f"{path}: {total} standard cells, {slvt} SLVT ({share:.1f}%)", flush=True)
        if total == 0:
            print(f"FAIL  {path}: no standard cell found")
            failed += 1
        elif share > SLVT_LIMIT_PCT:
            print(f"FAIL  {path}: SLVT share {share:.1f}% over {SLVT_LIMIT_PCT:.0f}%")
            failed += 1
        else:
            passed += 1
        withdrawn = masters.get(WITHDRAWN_MACRO, 0) + (WITHDRAWN_MACRO in modules)
        if withdrawn:
            print(f"FAIL  {path}: {withdrawn} {WITHDRAWN_MACRO} instance or module")
            failed += 1
        else:
            passed += 1
    print(f"netlist: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
