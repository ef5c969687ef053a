#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET = 56.0
UTILIZATION_TOLERANCE = 3.0
PIN_CHANNEL_UM = (5.0, 7.0)
PARTITION_CHANNEL_MAX_UM = 12.0
TOP_LAYER = {"group": "M6", "top": "M7"}
CHAINS = {"group": 4, "top": 37}
REPEATERS = ("BUF", "HB", "INV")
REPEATER_DEPTH = 8
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Failures:
    def __init__(self):
        self.items = []
        self.passed = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text, flush=True)
        if ok:
            self.passed += 1
        else:
            self.items.append(text)


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * max(step_x, 1)) / units, (y + count_y * max(step_y, 1)) / units))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[match.group(1).replace("\\", "")] = (match.group(2), None, None, None)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        pins[match.group(1).replace("\\", "")] = (
            layer.group(1) if layer else None,
            float(place.group(2)) / units if place else None,
            float(place.group(3)) / units if place else None,
        )

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+ ROUTED")[0]
        nets[match.group(1).replace("\\", "")] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def edge_of(x, y, die, margin=1.0):
    x0, y0, x1, y1 = die
    if y <= y0 + margin:
        return "south"
    if y >= y1 - margin:
        return "north"
    if x <= x0 + margin:
        return "west"
    if x >= x1 - margin:
        return "east"
    return "inside"


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def check_utilization(design, macros, result):
    x0, y0, x1, y1 = core_box(design)
    core = (x1 - x0) * (y1 - y0)
    area = 0.0
    missing = set()
    for master, *_ in design["components"].values():
        if master not in macros:
            missing.add(master)
            continue
        if macros[master]["class"].startswith("CORE SPACER"):
            continue
        width, height = macros[master]["size"]
        area += width * height
    result.check(not missing, f"every master has a LEF view ({len(missing)} missing: {sorted(missing)[:5]})")
    utilization = 100.0 * area / core
    result.check(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.1f}% against {UTILIZATION_TARGET:.0f}% +- {UTILIZATION_TOLERANCE:.0f}")


def check_pins(design, level, result):
    die = design["die"]
    sides = {"mac_": "south", "cfg_": "south", "lend_": "south", "stat_": "south", "scan_": "south",
             "sw_": "north", "reg_": "west"}
    wrong = []
    for name, (layer, x, y) in design["pins"].items():
        if x is None:
            wrong.append(f"{name} unplaced")
            continue
        side = next((edge for prefix, edge in sides.items() if name.startswith(prefix)), None)
        if side and edge_of(x, y, die) != side:
            wrong.append(f"{name} on {edge_of(x, y, die)}")
    result.check(not wrong, f"pin sides ({len(wrong)} wrong: {wrong[:4]})")

    clock = design["pins"].get("clk")
    middle = (die[0] + die[2]) / 2
    ok = clock is not None and clock[1] is not None and edge_of(clock[1], clock[2], die) == "south" \
        and abs(clock[1] - middle) <= 0.1 * (die[2] - die[0])
    result.check(ok, f"clk at the middle of the south edge ({clock})")

    ports = 4 if level == "group" else 32
    order = [design["pins"].get(f"mac_rx_valid[{port}]") for port in range(ports)]
    xs = [entry[1] for entry in order if entry and entry[1] is not None]
    result.check(len(xs) == ports and xs == sorted(xs), "MAC ports in port order from west to east")

    limit = LAYER_ORDER.index(TOP_LAYER[level])
    high = [name for name, (layer, _, _) in design["pins"].items() if layer and layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit]
    result.check(not high, f"signal pins at or below {TOP_LAYER[level]} ({len(high)} above)")


def check_group_macros(design, macros, result):
    stores = {}
    for name, (master, x, y, orient) in design["components"].items():
        match = re.search(r"g_slice\[?(\d)\]?.*g_bank\[?(\d)\]?", name)
        if master == "fakeram_256x64" and match:
            stores[(int(match.group(1)), int(match.group(2)))] = (x, y, orient, macros[master]["size"])
    result.check(len(stores) == 16, f"16 frame-store macros found by slice and bank ({len(stores)})")
    link = [name for name, (master, *_) in design["components"].items() if master == "fakeregfile_128x64"]
    result.check(len(link) == 2, f"2 link RAMs ({len(link)})")
    if len(stores) != 16:
        return

    wrong = [f"s{s}b{b}:{v[2]}" for (s, b), v in stores.items() if v[2] != ("FN" if b in (0, 2) else "N") and
             v[2] != ("S" if b in (0, 2) else "FS")]
    result.check(not wrong, f"banks 0 and 2 mirrored with pins east, banks 1 and 3 pins west ({wrong[:4]})")

    rows_ok = all(stores[(s, 0)][1] > stores[(s, 2)][1] and stores[(s, 1)][1] > stores[(s, 3)][1] for s in range(4))
    result.check(rows_ok, "banks 0 and 1 in the north row, banks 2 and 3 in the south row")

    channels = []
    for s in range(4):
        for west, east in ((0, 1), (2, 3)):
            west_x, _, _, (width, _) = stores[(s, west)]
            channels.append(stores[(s, east)][0] - (west_x + width))
    ok = all(PIN_CHANNEL_UM[0] <= c <= PIN_CHANNEL_UM[1] for c in channels)
    result.check(ok, f"pin channels {min(channels):.2f} to {max(channels):.2f} um")

    order = [stores[(s, 0)][0] for s in range(4)]
    result.check(order == sorted(order), "slice units in slice order from west to east")

    overlaps = 0
    boxes = [(v[0], v[1], v[0] + v[3][0], v[1] + v[3][1]) for v in stores.values()]
    for master, x, y, _ in design["components"].values():
        if x is None or master not in macros or not macros[master]["class"].startswith("CORE"):
            continue
        width, height = macros[master]["size"]
        for bx0, by0, bx1, by1 in boxes:
            if x < bx1 and x + width > bx0 and y < by1 and y + height > by0:
                overlaps += 1
    result.check(overlaps == 0, f"no standard cell inside a macro keep-out ({overlaps})")


def check_top_partitions(design, macros, result):
    groups = {}
    for name, (master, x, y, orient) in design["components"].items():
        match = re.fullmatch(r"u_group(\d)", name)
        if match:
            groups[int(match.group(1))] = (x, y, macros.get(master, {}).get("size", (0, 0)))
    result.check(sorted(groups) == list(range(8)), f"eight partitions u_group0 to u_group7 ({sorted(groups)})")
    if len(groups) != 8:
        return
    xs = [groups[g][0] for g in range(8)]
    result.check(xs == sorted(xs), "partitions in group order from west to east")
    ys = {round(groups[g][1], 3) for g in range(8)}
    result.check(len(ys) == 1, "partitions in one row")
    channels = [groups[g + 1][0] - (groups[g][0] + groups[g][2][0]) for g in range(7)]
    result.check(all(0 <= c <= PARTITION_CHANNEL_MAX_UM for c in channels),
                 f"channels between partitions {min(channels):.2f} to {max(channels):.2f} um, at most {PARTITION_CHANNEL_MAX_UM}")
    die = design["die"]
    north_gap = die[3] - (groups[0][1] + groups[0][2][1])
    result.check(north_gap <= 10.0, f"partitions along the north edge ({north_gap:.1f} um from it)")


def check_chains(design, macros, level, result):
    readers = defaultdict(list)
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = design["components"].get(instance, ("",))[0]
            direction = macros.get(master, {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[(instance, pin)] = net
            else:
                readers[net].append((instance, pin))
    net_of_port = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                net_of_port[pin] = net

    scan_flops = {name for name, (master, *_) in design["components"].items() if master.startswith("SDFH")}
    plain_flops = [name for name, (master, *_) in design["components"].items() if master.startswith("DFF")]
    result.check(not plain_flops, f"every flop is a scan flop ({len(plain_flops)} plain)")

    # Take a scan input on the net itself first, and go through buffers and inverters only where
    # there is none, because placement repairs put repeaters, and inverter pairs, on flop outputs.
    def next_stop(net, end):
        level = [net]
        visited = {net}
        for _ in range(REPEATER_DEPTH):
            stops = [(i, p) for n in level for i, p in readers[n] if p == "SI" or p.startswith("scan_in")]
            if stops:
                return stops[0] if len(stops) == 1 else None
            if end in level:
                return (None, None)
            following = []
            for n in level:
                for i, p in readers[n]:
                    output = drivers.get((i, "Y"))
                    if design["components"][i][0].startswith(REPEATERS) and output and output not in visited:
                        visited.add(output)
                        following.append(output)
            level = following
        return None

    seen = set()
    broken = []
    last_flops = []
    for chain in range(CHAINS[level]):
        net = net_of_port.get(f"scan_in[{chain}]")
        end = net_of_port.get(f"scan_out[{chain}]")
        length = 0
        last = None
        steps = 0
        while net is not None and net != end and steps < 200000:
            steps += 1
            stop = next_stop(net, end)
            if stop is None:
                break
            instance, pin = stop
            if instance is None:
                net = end
            elif pin == "SI":
                if instance in seen:
                    break
                seen.add(instance)
                length += 1
                last = instance
                net = drivers.get((instance, "QN"))
            else:
                length += 1
                last = None
                net = drivers.get((instance, pin.replace("scan_in", "scan_out")))
        if net != end or length == 0:
            broken.append(chain)
        if last:
            last_flops.append(last)
    result.check(not broken, f"{CHAINS[level]} chains traced from scan_in to scan_out ({len(broken)} broken: {broken[:6]})")
    result.check(len(seen) == len(scan_flops), f"every scan flop on a chain ({len(seen)} of {len(scan_flops)})")

    # A chain ending on a synchronizer's first stage would put a foreign clock's data on a scan output.
    first_stages = [name for name in last_flops if "sync" in name and "first_stage" in name]
    result.check(not first_stages, f"no chain ends on a synchronizer's first stage ({first_stages[:3]})")


def check_settings(settings, level, result):
    expected = {"MAX_ROUTING_LAYER": TOP_LAYER[level]}
    for key, value in expected.items():
        result.check(settings.get(key) == value, f"{key} = {settings.get(key)} (expected {value})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["group", "top"], required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config", required=True)
    parser.add_argument("--no-chains", action="store_true")
    arguments = parser.parse_args()

    print(f"checking {arguments.def_path} against the {arguments.level} floorplan targets", flush=True)
    result = Failures()
    macros = read_lef(arguments.lef)
    design = read_def(arguments.def_path)
    settings = read_config(arguments.config)

    check_settings(settings, arguments.level, result)
    check_pins(design, arguments.level, result)
    if arguments.level == "group":
        check_utilization(design, macros, result)
        check_group_macros(design, macros, result)
    else:
        check_top_partitions(design, macros, result)
    if not arguments.no_chains:
        check_chains(design, macros, arguments.level, result)

    print(f"floorplan: {result.passed} passed, {len(result.items)} failed")
    sys.exit(1 if result.items else 0)


if __name__ == "__main__":
    main()
