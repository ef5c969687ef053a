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


def bump_points(strips, first_strap, first_y, height):
    # Pads sit on every other strap, so each net has one every 50 um along x.
    columns = sorted({s[0] for s in strips if s[0] == s[2]})[first_strap::2]
    points = []
    y = first_y
    while y < height:
        for x in columns:
            strip = next(s for s in strips if s[0] == x and s[1] <= y <= s[3])
            offset = -PAD_UM / 2
            while offset <= PAD_UM / 2:
                if strip[1] <= y + offset <= strip[3]:
                    points.append((x, round(y + offset, 3)))
                offset += POINT_STEP_UM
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
    for net, first_strap, first_y in (("VDD", 0, BUMP_PITCH_UM / 2), ("VSS", 1, BUMP_PITCH_UM)):
        points = bump_points(found.get(net, []), first_strap, first_y, die[1])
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
