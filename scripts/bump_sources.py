#!/usr/bin/env python3
# Bump feed points for the top's IR analysis

import argparse
import re
import sys

BUMP_PITCH_UM = 50.0
PAD_UM = 16.0
POINT_STEP_UM = 2.0


def straps(def_path, layer):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    found = {}
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        lines = re.findall(rf"(?:ROUTED|NEW) {layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", entry)
        for x0, y0, x1, y1 in lines:
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            found.setdefault(name.group(1), []).append(
                (float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units))
    return found


def bump_points(strips, first, die):
    # Feed every strap of the net that lies under a pad, at points along the pad.
    points = []
    y = first
    while y < die[1]:
        x = first
        while x < die[0]:
            for strip in strips:
                if strip[0] != strip[2] or abs(strip[0] - x) > PAD_UM / 2:
                    continue
                offset = -PAD_UM / 2
                while offset <= PAD_UM / 2:
                    if strip[1] <= y + offset <= strip[3]:
                        points.append((strip[0], round(y + offset, 3)))
                    offset += POINT_STEP_UM
            x += BUMP_PITCH_UM
        y += BUMP_PITCH_UM
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"bumps: reading {arguments.layer} straps of {arguments.def_path}", flush=True)
    text = open(arguments.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( \S+ \S+ \) \( (\S+) (\S+) \)", text).groups()]
    found = straps(arguments.def_path, arguments.layer)

    # VDD and VSS pads alternate on a checkerboard, each net every 50 um on each axis
    lines = ["# Bump feed points of the top: one VDD and one VSS pad of 16 um every 50 um on each axis,",
             f"# as points on the {arguments.layer} straps under each pad. Written by scripts/bump_sources.py",
             "# from the routed top's DEF; do not edit.", "", "[power]"]
    for net, first in (("VDD", BUMP_PITCH_UM / 2), ("VSS", BUMP_PITCH_UM)):
        points = bump_points(found.get(net, []), first, die)
        if not points:
            print(f"bumps: no {net} strap under any pad", file=sys.stderr)
            sys.exit(1)
        entries = ", ".join(f'["{arguments.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{entries}]")
        print(f"bumps: {net} has {len(points)} feed points", flush=True)
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print(f"bumps: wrote {arguments.out}", flush=True)


if __name__ == "__main__":
    main()
