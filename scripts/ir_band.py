#!/usr/bin/env python3
# Top grid drop with banded partition currents

import argparse
import re
import sys
import time
import tomllib

import numpy as np

NETS = ("VDD", "VSS")
GRID_LAYERS = ("M6", "M7", "M8", "M9")
MACRO_STEP_UM = 1.0
SOLVE_TOLERANCE = 1e-10
SOLVE_ITERATIONS = 100000
TOTAL_TOLERANCE = 0.01


class CheckError(Exception):
    pass


def progress(message):
    print(f"ir-band: {message}", flush=True)


def read_rc(paths):
    layers, vias = {}, {}
    for path in paths:
        for line in open(path):
            words = line.split("#")[0].split()
            if words[:1] != ["set_layer_rc"] or "-resistance" not in words:
                continue
            value = float(words[words.index("-resistance") + 1])
            if "-layer" in words:
                layers[words[words.index("-layer") + 1]] = value
            elif "-via" in words:
                vias[words[words.index("-via") + 1]] = value
    return layers, vias


def read_min_widths(path):
    widths, layer = {}, None
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER" and layer is None:
            layer = words[1]
        elif layer and words == ["END", layer]:
            layer = None
        elif layer and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";" and layer not in widths:
            widths[layer] = float(words[1])
    return widths


def read_masters(paths):
    masters, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"size": None, "class": ""}
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"] and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def read_partition_pins(path):
    name, size, pins = None, None, {net: [] for net in NETS}
    pin, layer = None, None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words == ["END", pin]:
            pin = None
        elif pin in pins and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin in pins and words[:1] == ["RECT"] and layer == "M6":
            pins[pin].append(tuple(float(value) for value in words[1:5]))
    if name is None or size is None:
        raise CheckError(f"{path}: no macro with a size")
    for net in NETS:
        if not pins[net]:
            raise CheckError(f"{path}: no M6 shape on pin {net}")
    return name, size, pins


COMPONENT = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
POINT = r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)"
WIRE = re.compile(rf"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE \w+)? {POINT} \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)\s*;?$")
VIA = re.compile(rf"(?:ROUTED|NEW) (\w+) \d+(?: \+ SHAPE \w+)? {POINT} (\S+)\s*;?$")


def read_def(path, wiring):
    design = {"units": None, "components": [], "vias": {},
              "wires": {net: [] for net in NETS}, "via_points": {net: [] for net in NETS}}
    section, net, statement = None, None, ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(text.split()[3])
                continue
            if text.startswith(("VIAS ", "COMPONENTS ", "SPECIALNETS ")):
                section = text.split()[0]
                continue
            if section and text.startswith(f"END {section}"):
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + text if statement else text
                if not statement.endswith(";"):
                    continue
                found = COMPONENT.match(statement)
                if found:
                    design["components"].append(found.groups())
                statement = ""
            elif section == "VIAS" and wiring:
                statement += " " + text if statement else text
                if not statement.endswith(";"):
                    continue
                name = statement.split()[1]
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
                if layers and rowcol:
                    design["vias"][name] = (layers.group(1), layers.group(2), layers.group(3),
                                            int(rowcol.group(1)) * int(rowcol.group(2)))
                else:
                    cuts = re.findall(r"\+ RECT (\S+) ", statement)
                    metal = sorted({layer for layer in cuts if layer.startswith("M")})
                    cut = [layer for layer in cuts if layer.startswith("V")]
                    if len(metal) == 2 and cut:
                        design["vias"][name] = (metal[0], cut[0], metal[1], len(cut))
                statement = ""
            elif section == "SPECIALNETS" and wiring:
                if text.startswith("- "):
                    net = text.split()[1]
                if net not in NETS:
                    continue
                if not re.search(r"\bM[6-9]\b", text):
                    continue
                wire = WIRE.search(text)
                via = VIA.search(text)
                if wire:
                    x0, y0 = int(wire.group(3)), int(wire.group(4))
                    x1 = x0 if wire.group(5) == "*" else int(wire.group(5))
                    y1 = y0 if wire.group(6) == "*" else int(wire.group(6))
                    design["wires"][net].append((wire.group(1), int(wire.group(2)), x0, y0, x1, y1))
                elif via:
                    design["via_points"][net].append((int(via.group(2)), int(via.group(3)), via.group(4)))
                else:
                    raise CheckError(f"{path}: cannot read special wiring of {net}: {text}")
    if design["units"] is None:
        raise CheckError(f"{path}: no UNITS")
    return design


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            raise CheckError(f"{path}: no instance and total_w columns")
        name_column, total_column = header.index("instance"), header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[name_column]] = float(fields[total_column])
    if not power:
        raise CheckError(f"{path}: no instances")
    return power


def report_total(folder, net):
    path = f"{folder}/{net}.log"
    found = re.search(r"Total power\s*:\s*(\S+)\s*W", open(path).read())
    if not found:
        raise CheckError(f"{path}: no total power")
    return float(found.group(1))


def outline(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def place_point(px, py, x, y, orient, width, height):
    # Map a point of the abstract into the top. A rotated partition would turn its pins upright, so it is refused.
    if orient == "N":
        return x + px, y + py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FS":
        return x + px, y + height - py
    raise CheckError(f"partition orientation {orient} is not handled")


def instance_points(components, power, masters, units, skip_masters):
    # Spread a macro's power over its outline, and put a cell's at its centre
    xs, ys, watts, missing = [], [], [], []
    placed = {name.replace("\\", ""): (master, x, y, orient) for name, master, x, y, orient in components}
    for name, value in power.items():
        if value == 0.0:
            continue
        if name not in placed:
            missing.append(name)
            continue
        master, x, y, orient = placed[name]
        if master in skip_masters:
            continue
        if master not in masters or masters[master]["size"] is None:
            raise CheckError(f"no LEF size for {master} of {name}")
        x0, y0, x1, y1 = outline(int(x) / units, int(y) / units, orient, *masters[master]["size"])
        if masters[master]["class"] == "BLOCK":
            columns = max(1, round((x1 - x0) / MACRO_STEP_UM))
            rows = max(1, round((y1 - y0) / MACRO_STEP_UM))
            grid_x = x0 + (np.arange(columns) + 0.5) * (x1 - x0) / columns
            grid_y = y0 + (np.arange(rows) + 0.5) * (y1 - y0) / rows
            mesh_x, mesh_y = np.meshgrid(grid_x, grid_y)
            xs.extend(mesh_x.ravel())
            ys.extend(mesh_y.ravel())
            watts.extend([value / mesh_x.size] * mesh_x.size)
        else:
            xs.append((x0 + x1) / 2)
            ys.append((y0 + y1) / 2)
            watts.append(value)
    if missing:
        raise CheckError(f"{len(missing)} powered instances have no placement, e.g. {missing[0]}")
    return np.array(xs), np.array(ys), np.array(watts)


class Grid:
    def __init__(self):
        self.index = {}
        self.layer, self.x, self.y = [], [], []
        self.edges = []
        self.stripes = []

    def node(self, layer, x, y):
        key = (layer, x, y)
        if key not in self.index:
            self.index[key] = len(self.layer)
            self.layer.append(layer)
            self.x.append(x)
            self.y.append(y)
        return self.index[key]

    def add_stripe(self, layer, x0, y0, x1, y1, width, owner, pin=None):
        horizontal = y0 == y1
        if not horizontal and x0 != x1:
            raise CheckError(f"{layer} stripe ({x0} {y0}) ({x1} {y1}) is not straight")
        along = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
        self.stripes.append({"layer": layer, "horizontal": horizontal, "centre": y0 if horizontal else x0,
                             "low": along[0], "high": along[1], "width": width, "owner": owner,
                             "pin": pin, "nodes": set()})

    def land(self, layer, xs, ys):
        # Find the stripes of a layer under each point
        chosen = [index for index, stripe in enumerate(self.stripes) if stripe["layer"] == layer]
        if not chosen:
            return [[] for _ in xs]
        horizontal = np.array([self.stripes[i]["horizontal"] for i in chosen])
        centre = np.array([self.stripes[i]["centre"] for i in chosen], dtype=float)
        low = np.array([self.stripes[i]["low"] for i in chosen], dtype=float)
        high = np.array([self.stripes[i]["high"] for i in chosen], dtype=float)
        half = np.array([self.stripes[i]["width"] for i in chosen], dtype=float) / 2
        hits = []
        for start in range(0, len(xs), 2000):
            px = np.asarray(xs[start:start + 2000], dtype=float)[:, None]
            py = np.asarray(ys[start:start + 2000], dtype=float)[:, None]
            across = np.where(horizontal, py, px)
            lengthwise = np.where(horizontal, px, py)
            inside = (np.abs(across - centre) <= half) & (lengthwise >= low - half) & (lengthwise <= high + half)
            hits.extend([[chosen[i] for i in np.flatnonzero(row)] for row in inside])
        return hits

    def connect_stripes(self, ohms_per_square):
        for stripe in self.stripes:
            nodes = sorted(stripe["nodes"], key=lambda n: self.x[n] if stripe["horizontal"] else self.y[n])
            for first, second in zip(nodes, nodes[1:]):
                if stripe["horizontal"]:
                    length = self.x[second] - self.x[first]
                else:
                    length = self.y[second] - self.y[first]
                ohms = ohms_per_square[stripe["layer"]] * length / stripe["width"]
                self.edges.append((first, second, 1.0 / max(ohms, 1e-9)))


def connected_to(count, edges, sources):
    parent = list(range(count))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second, _ in edges:
        a, b = root(first), root(second)
        if a != b:
            parent[a] = b
    fed = {root(node) for node in sources}
    return np.array([root(node) in fed for node in range(count)])


def solve(count, edges, sources, loads, label):
    # Solve for every node's drop with the bumps held at zero, by CG with a diagonal preconditioner
    first = np.array([edge[0] for edge in edges])
    second = np.array([edge[1] for edge in edges])
    conductance = np.array([edge[2] for edge in edges])
    fixed = np.zeros(count, dtype=bool)
    fixed[list(sources)] = True
    diagonal = np.bincount(first, conductance, count) + np.bincount(second, conductance, count)
    inner = ~fixed[first] & ~fixed[second]
    inner_first, inner_second, inner_conductance = first[inner], second[inner], conductance[inner]

    def apply(vector):
        result = diagonal * vector
        result -= np.bincount(inner_first, inner_conductance * vector[inner_second], count)
        result -= np.bincount(inner_second, inner_conductance * vector[inner_first], count)
        result[fixed] = 0.0
        return result

    right = loads.copy()
    right[fixed] = 0.0
    scale = np.where(fixed | (diagonal == 0), 1.0, 1.0 / np.where(diagonal == 0, 1.0, diagonal))
    drop = np.zeros(count)
    residual = right.copy()
    step = scale * residual
    direction = step.copy()
    product = residual @ step
    target = SOLVE_TOLERANCE * np.linalg.norm(right)
    started = time.time()
    for iteration in range(1, SOLVE_ITERATIONS + 1):
        applied = apply(direction)
        alpha = product / (direction @ applied)
        drop += alpha * direction
        residual -= alpha * applied
        norm = np.linalg.norm(residual)
        if iteration % 2000 == 0:
            progress(f"{label}: iteration {iteration}, residual {norm / np.linalg.norm(right):.2e}")
        if norm <= target:
            break
        step = scale * residual
        next_product = residual @ step
        direction = step + (next_product / product) * direction
        product = next_product
    else:
        raise CheckError(f"{label}: solve did not converge in {SOLVE_ITERATIONS} iterations")
    progress(f"{label}: converged in {iteration} iterations, {time.time() - started:.1f} s")

    # Check that the bumps deliver the load
    delivered = np.sum(conductance * np.where(fixed[first], drop[second], 0.0)) + \
        np.sum(conductance * np.where(fixed[second], drop[first], 0.0))
    if abs(delivered - loads.sum()) > 1e-6 * loads.sum():
        raise CheckError(f"{label}: bumps deliver {delivered * 1e3:.3f} mA against {loads.sum() * 1e3:.3f} mA drawn")
    return drop


def build_grid(net, top, partitions, pins, ohms_per_square, via_ohms, bumps, units, without_partition_m7):
    grid = Grid()

    # Collect the top's stripes and the partitions' pins
    spans = [(x * units, (x + width) * units) for _, x, _, _, width, _ in partitions]
    removed = 0
    for layer, width, x0, y0, x1, y1 in top["wires"][net]:
        if without_partition_m7 and layer == "M7" and any(low <= x0 <= high for low, high in spans):
            removed += 1
            continue
        grid.add_stripe(layer, x0, y0, x1, y1, width, owner=-1)
    if removed:
        progress(f"{net}: {removed} M7 straps over the partitions left out")
    for number, (name, x, y, orient, width, height) in enumerate(partitions):
        for pin, (left, bottom, right, top_edge) in enumerate(pins[net]):
            ax, ay = place_point(left, bottom, x, y, orient, width, height)
            bx, by = place_point(right, top_edge, x, y, orient, width, height)
            low_x, high_x = sorted((round(ax * units), round(bx * units)))
            low_y, high_y = sorted((round(ay * units), round(by * units)))
            centre = (low_y + high_y) // 2
            grid.add_stripe("M6", low_x, centre, high_x, centre, high_y - low_y, owner=number, pin=pin)

    # Place the via arrays and land each end
    unlanded = 0
    points = [(x, y, top["vias"].get(name)) for x, y, name in top["via_points"][net]]
    points = [point for point in points if point[2] and point[2][0] in GRID_LAYERS and point[2][2] in GRID_LAYERS]
    ends = {}
    for end in (0, 2):
        for layer in GRID_LAYERS:
            chosen = [point for point in points if point[2][end] == layer]
            hits = grid.land(layer, [p[0] for p in chosen], [p[1] for p in chosen])
            for point, found in zip(chosen, hits):
                node = grid.node(layer, point[0], point[1])
                ends[(point[0], point[1], point[2], end)] = node
                unlanded += not found
                for stripe in found:
                    grid.stripes[stripe]["nodes"].add(node)
    for x, y, via in points:
        ohms = via_ohms[via[1]] / via[3]
        grid.edges.append((ends[(x, y, via, 0)], ends[(x, y, via, 2)], 1.0 / ohms))

    # Feed the bump points
    sources = []
    for layer, x, y in bumps:
        dx, dy = round(x * units), round(y * units)
        found = grid.land(layer, [dx], [dy])[0]
        if not found:
            raise CheckError(f"{net} bump point {layer} ({x} {y}) lies on no stripe")
        node = grid.node(layer, dx, dy)
        sources.append(node)
        for stripe in found:
            grid.stripes[stripe]["nodes"].add(node)

    grid.connect_stripes(ohms_per_square)
    progress(f"{net}: {len(grid.layer)} nodes, {len(grid.edges)} resistors, {len(points)} via arrays, "
             f"{len(sources)} bump points, {unlanded} via ends on no modelled stripe")
    return grid, sources


def pin_loads(grid, number, xs, ys, amps, label):
    # Give each point's current to the nearest pin of the partition, at its nearest node
    pins = [stripe for stripe in grid.stripes if stripe["owner"] == number]
    centre = np.array([stripe["centre"] for stripe in pins], dtype=float)
    low = np.array([stripe["low"] for stripe in pins], dtype=float)
    high = np.array([stripe["high"] for stripe in pins], dtype=float)
    across = np.abs(ys[:, None] - centre)
    beyond = np.maximum(0.0, np.maximum(low - xs[:, None], xs[:, None] - high))
    nearest = np.argmin(across ** 2 + beyond ** 2, axis=1)
    loads = np.zeros(len(grid.layer))
    pin_amps = np.zeros(len(pins))
    for index, stripe in enumerate(pins):
        mine = nearest == index
        if not mine.any():
            continue
        nodes = np.array(sorted(stripe["nodes"], key=lambda n: grid.x[n]))
        if nodes.size == 0:
            raise CheckError(f"{label}: pin {stripe['pin']} draws current and has no via")
        node_x = np.array([grid.x[n] for n in nodes], dtype=float)
        slot = np.searchsorted(node_x, xs[mine])
        left = np.clip(slot - 1, 0, len(node_x) - 1)
        right = np.clip(slot, 0, len(node_x) - 1)
        pick = np.where(np.abs(node_x[left] - xs[mine]) <= np.abs(node_x[right] - xs[mine]), left, right)
        np.add.at(loads, nodes[pick], amps[mine])
        pin_amps[index] = amps[mine].sum()
    return loads, pin_amps


def even_loads(grid, number, amps):
    pins = [stripe for stripe in grid.stripes if stripe["owner"] == number]
    loads = np.zeros(len(grid.layer))
    for stripe in pins:
        if not stripe["nodes"]:
            raise CheckError(f"partition pin {stripe['pin']} has no via")
        for node in stripe["nodes"]:
            loads[node] += amps / len(pins) / len(stripe["nodes"])
    return loads


def top_loads(grid, xs, ys, amps):
    # Lump each top cell's current onto the nearest node of the top's own M6 straps
    nodes = sorted({node for stripe in grid.stripes if stripe["owner"] == -1 and stripe["layer"] == "M6"
                    for node in stripe["nodes"]})
    if not nodes:
        raise CheckError("the top has no M6 node for its own cells")
    node_x = np.array([grid.x[n] for n in nodes], dtype=float)
    node_y = np.array([grid.y[n] for n in nodes], dtype=float)
    loads = np.zeros(len(grid.layer))
    for start in range(0, len(xs), 500):
        distance = (xs[start:start + 500, None] - node_x) ** 2 + (ys[start:start + 500, None] - node_y) ** 2
        np.add.at(loads, np.array(nodes)[np.argmin(distance, axis=1)], amps[start:start + 500])
    return loads


def where(grid, node, partitions, units):
    x, y = grid.x[node] / units, grid.y[node] / units
    for name, left, bottom, orient, width, height in partitions:
        if left <= x <= left + width and bottom <= y <= bottom + height:
            return f"{grid.layer[node]} ({x:.2f}, {y:.2f}) over {name}"
    return f"{grid.layer[node]} ({x:.2f}, {y:.2f}) outside the partitions"


def main():
    parser = argparse.ArgumentParser(description="Static drop of the top's grid from M6 to the bumps, "
                                     "with each partition pin's current taken from the cells it feeds.")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--rc", nargs="+", required=True, help="Tcl files with set_layer_rc, later ones win")
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--partition-power", required=True)
    parser.add_argument("--top-power", required=True)
    parser.add_argument("--partition-ir", required=True, help="folder of the partition's drop reports")
    parser.add_argument("--top-ir", required=True, help="folder of the top's drop reports")
    parser.add_argument("--partition-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale-current", type=float, default=1.0, help="multiply every current, for the bad case")
    parser.add_argument("--without-partition-m7", action="store_true", help="leave out the M7 straps over the partitions")
    arguments = parser.parse_args()
    started = time.time()

    try:
        # Read the resistances
        layer_rc, via_rc = read_rc(arguments.rc)
        widths = read_min_widths(arguments.tech_lef)
        # Convert set_layer_rc's kilohms per micron of a minimum-width wire into ohms a square
        ohms_per_square, via_ohms = {}, {}
        for layer in GRID_LAYERS:
            if layer not in layer_rc or layer not in widths:
                raise CheckError(f"no resistance or minimum width for {layer}")
            ohms_per_square[layer] = layer_rc[layer] * 1e3 * widths[layer]
        for cut in ("V6", "V7", "V8"):
            if cut not in via_rc:
                raise CheckError(f"no resistance for {cut}")
            via_ohms[cut] = via_rc[cut] * 1e3
        progress("sheet resistance " + ", ".join(f"{layer} {ohms:.3f}" for layer, ohms in ohms_per_square.items())
                 + " ohm, cut resistance " + ", ".join(f"{cut} {ohms:.1f}" for cut, ohms in via_ohms.items()) + " ohm")

        # Read the limits and the bumps
        limit_pct = tomllib.load(open(arguments.top_limits, "rb"))["limits"]["ir_drop_pct"]
        macro_mw = tomllib.load(open(arguments.partition_limits, "rb")).get("power", {}).get("macro_mw", {})
        bumps = tomllib.load(open(arguments.bumps, "rb"))["power"]["sources"]
        for net in NETS:
            if not bumps.get(net):
                raise CheckError(f"{arguments.bumps}: no {net} sources")

        # Read the layouts
        progress(f"reading {arguments.top_def}")
        top = read_def(arguments.top_def, wiring=True)
        units = top["units"]
        progress(f"reading {arguments.partition_def}")
        group = read_def(arguments.partition_def, wiring=False)
        masters = read_masters(arguments.cell_lefs)
        master, size, pins = read_partition_pins(arguments.partition_lef)
        masters[master] = {"size": size, "class": "BLOCK"}
        partitions = sorted((name.replace("\\", ""), int(x) / units, int(y) / units, orient, *size)
                            for name, cell, x, y, orient in top["components"] if cell == master)
        if not partitions:
            raise CheckError(f"{arguments.top_def}: no instance of {master}")
        progress(f"{len(partitions)} partitions of {master}, {len(pins['VDD'])} VDD and {len(pins['VSS'])} VSS pins each")

        # Sum the power and check it against the reports
        partition_power = read_power(arguments.partition_power)
        top_power = read_power(arguments.top_power)
        group_masters = {name.replace("\\", ""): cell for name, cell, *_ in group["components"]}
        # Add each memory's full-rate estimate, as the drop analysis does
        for name in partition_power:
            cell = group_masters.get(name)
            if cell in macro_mw:
                partition_power[name] += macro_mw[cell] * 1e-3
        partition_watts = sum(partition_power.values())
        own_watts = sum(top_power.values())
        top_watts = len(partitions) * partition_watts + own_watts
        progress(f"power: partition {partition_watts * 1e3:.2f} mW with the memories' full-rate estimate, "
                 f"top's own cells {own_watts * 1e3:.2f} mW, top {top_watts * 1e3:.2f} mW")
        for net in NETS:
            for label, figure, expected in (("partition", partition_watts, report_total(arguments.partition_ir, net)),
                                            ("top", top_watts, report_total(arguments.top_ir, net))):
                progress(f"{net}: {label} total {figure * 1e3:.2f} mW against {expected * 1e3:.2f} mW reported")
                if abs(figure - expected) > TOTAL_TOLERANCE * expected:
                    raise CheckError(f"{net}: {label} power {figure * 1e3:.2f} mW does not match the report's {expected * 1e3:.2f} mW")

        # Place the power
        cell_x, cell_y, cell_watts = instance_points(group["components"], partition_power, masters, units, set())
        own_x, own_y, own_watts_each = instance_points(top["components"], top_power, masters, units, {master})
        scale = arguments.scale_current / arguments.supply
        if arguments.scale_current != 1.0:
            progress(f"every current scaled by {arguments.scale_current}")

        verdicts = []
        for net in NETS:
            grid, sources = build_grid(net, top, partitions, pins, ohms_per_square, via_ohms, bumps[net], units,
                                       arguments.without_partition_m7)
            fed = connected_to(len(grid.layer), grid.edges, sources)

            # Load the pins with band currents and with even currents
            band, even = np.zeros(len(grid.layer)), np.zeros(len(grid.layer))
            for number, (name, x, y, orient, width, height) in enumerate(partitions):
                placed = np.array([place_point(px, py, x, y, orient, width, height) for px, py in zip(cell_x, cell_y)])
                loads, pin_amps = pin_loads(grid, number, placed[:, 0] * units, placed[:, 1] * units,
                                            cell_watts * scale, f"{name} {net}")
                band += loads
                even += even_loads(grid, number, cell_watts.sum() * scale)
                if number == 0:
                    progress(f"{net}: {name} pin currents {pin_amps.min() * 1e3:.2f} to {pin_amps.max() * 1e3:.2f} mA, "
                             f"mean {pin_amps.mean() * 1e3:.2f} mA")
            own = top_loads(grid, own_x * units, own_y * units, own_watts_each * scale)
            band += own
            even += own
            if (band[~fed] > 0).any() or (even[~fed] > 0).any():
                raise CheckError(f"{net}: current is drawn from metal that reaches no bump")
            progress(f"{net}: {band.sum() * 1e3:.2f} mA drawn, {(~fed).sum()} nodes reach no bump and are left out")

            # Solve both and report
            keep = np.flatnonzero(fed)
            renumber = -np.ones(len(grid.layer), dtype=int)
            renumber[keep] = np.arange(keep.size)
            edges = [(renumber[a], renumber[b], g) for a, b, g in grid.edges if fed[a]]
            feed = [renumber[node] for node in sources]
            drops = {}
            for label, loads in (("band currents", band), ("even currents", even)):
                drops[label] = np.zeros(len(grid.layer))
                drops[label][keep] = solve(keep.size, edges, feed, loads[keep], f"{net} {label}")
                worst = int(np.argmax(drops[label]))
                percent = drops[label][worst] / arguments.supply * 100
                progress(f"{net} {label}: worst drop {drops[label][worst] * 1e3:.2f} mV, {percent:.2f}% "
                         f"at {where(grid, worst, partitions, units)}")
            verdicts.append((net, drops["band currents"].max() / arguments.supply * 100))

            # Report each partition's worst node
            node_x, node_y = np.array(grid.x) / units, np.array(grid.y) / units
            for name, x, y, orient, width, height in partitions:
                inside = (node_x >= x) & (node_x <= x + width) & (node_y >= y) & (node_y <= y + height)
                progress(f"{net}: {name} worst {drops['band currents'][inside].max() * 1e3:.2f} mV with band currents, "
                         f"{drops['even currents'][inside].max() * 1e3:.2f} mV with even currents")
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"ir-band: FAIL: {error}", file=sys.stderr, flush=True)
        sys.exit(1)

    # Judge against the top's share
    failed = False
    for net, percent in verdicts:
        verdict = "PASS" if percent <= limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"ir-band: {verdict} {net} {percent:.2f}% against {limit_pct}% with band currents", flush=True)
    progress(f"done in {time.time() - started:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
