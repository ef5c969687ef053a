#!/usr/bin/env python3
"""Run-time copy of the ASAP7 platform without the withdrawn 256x128 memory."""

import argparse
import os
import re
import shutil
import sys

WITHDRAWN = "fakeram_256x128"


def strip_lists(folder):
    """Drop every line that names the withdrawn memory from the text files of the copy."""
    changed = []
    for root, _, files in os.walk(folder):
        for name in files:
            path = os.path.join(root, name)
            if name.endswith((".gz", ".gds", ".lyp")) or os.path.islink(path):
                continue
            try:
                with open(path, encoding="utf-8") as handle:
                    lines = handle.readlines()
            except UnicodeDecodeError:
                continue
            kept = [line for line in lines if WITHDRAWN not in line]
            if len(kept) != len(lines):
                with open(path, "w", encoding="utf-8") as handle:
                    handle.writelines(kept)
                changed.append(path)
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the platform folder of the flow")
    parser.add_argument("target", help="the run-time copy to make")
    args = parser.parse_args()

    # Copy the platform afresh
    if os.path.exists(args.target):
        shutil.rmtree(args.target)
    shutil.copytree(args.source, args.target, symlinks=True)
    print(f"platform: copied {args.source} to {args.target}")

    # Remove the withdrawn memory's views
    removed = []
    for root, _, files in os.walk(args.target):
        for name in files:
            if re.search(WITHDRAWN + r"\b", name):
                os.remove(os.path.join(root, name))
                removed.append(name)
    print(f"platform: removed {len(removed)} views of {WITHDRAWN}: {' '.join(sorted(removed))}")

    # Remove it from the lists
    for path in strip_lists(args.target):
        print(f"platform: dropped {WITHDRAWN} from {os.path.relpath(path, args.target)}")

    # Check that nothing names it any more
    left = [path for path in strip_lists(args.target)]
    for root, _, files in os.walk(args.target):
        left += [name for name in files if WITHDRAWN in name]
    if left:
        sys.exit(f"platform: {WITHDRAWN} is still named in {left}")
    print("platform: ready")


if __name__ == "__main__":
    main()
