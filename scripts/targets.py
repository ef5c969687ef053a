#!/usr/bin/env python3
# Requirement targets of both levels

import argparse
import re
import sys
import tomllib
from collections import Counter, defaultdict

LEVELS = ("bcp_group", "bcp_top")

# Figures as the Design specification states them
SETUP_UNCERTAINTY_PS = 35
HOLD_UNCERTAINTY_PS = 10
MEMORY_HOLD_UNCERTAINTY_PS = 15
SLVT_MAX_PCT = 32
PARTITION_CHANNEL_UM = 10
STRIP_HEIGHT_UM = 35
PARTITION_OUTLINE_UM = (162, 186)
TOP_ASPECT = 6.0
SIGNAL_TOP_LAYER = {"bcp_group": "M6", "bcp_top": "M7"}
POWER_ONLY_LAYERS = ("M8", "M9")
CELL_ESTIMATE = {"bcp_group": (26500, "26,500 (units), about 26,000 planned"),
                 "bcp_top": (25000, "25,000 (corrected from 16,000)")}
UTILIZATION_PCT = 56
PIN_SIDES = {
    "bcp_group": {"mac_": "south", "cfg_": "south", "lend_": "south", "stat_": "south", "scan_": "south",
                  "clk": "south", "sw_": "north"},
    "bcp_top": {"mac_": "south", "sw_": "north", "reg_": "west", "clk": "south"},
}
PORTS = 32
GROUPS = 8
EDGE_MARGIN_UM = 1.0
VT_SUFFIX = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
ONE_ROW_RUN = "test=one_row"


class InputError(Exception):
    pass


class Table:
    def __init__(self):
        self.rows = []
        self.failures = []

    def add(self, target, level, figure, limit, state):
        self.rows.append((target, level, figure, limit, state))
        print(f"targets: {target}, {level}: {state}", flush=True)
        if state in ("missed", "not shown"):
            self.failures.append(f"FAIL  {target}, {level}: {state}, {figure} against {limit}")

    def judge(self, target, level, figure, limit, ok):
        self.add(target, level, figure, limit, "met" if ok else "missed")

    def error(self, target, text):
        self.failures.append(f"FAIL  {target}: {text}")
        print(f"targets: {target}: cannot be judged, {text}", flush=True)


def unparsed(path, number, text):
    return InputError(f"unparsed line {number} of {path}: {text.strip()[:100]}")


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"missing input {path} ({error.strerror})")


# ---------------------------------------------------------------------------
# LEF

def read_lef(paths):
    library = {"macros": {}, "layers": [], "vias": {}}
    for path in paths:
        macro = None
        via = None
        layer = None
        properties = False
        depth = []
        for number, line in enumerate(open_input(path), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif macro:
                if words[0] == "END" and len(words) > 1 and words[1] == macro:
                    entry = library["macros"][macro]
                    if entry["size"] is None or entry["class"] is None:
                        raise unparsed(path, number, f"macro {macro} without SIZE or CLASS")
                    macro = None
                elif words[0] == "CLASS" and not depth:
                    library["macros"][macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and not depth:
                    match = re.fullmatch(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line.strip())
                    if not match:
                        raise unparsed(path, number, line)
                    library["macros"][macro]["size"] = (float(match.group(1)), float(match.group(2)))
                elif words[0] in ("PIN", "OBS"):
                    depth.append(words[1] if words[0] == "PIN" else "OBS")
                elif words[0] == "END" and depth and (len(words) == 1 and depth[-1] == "OBS" or words[1:2] == depth[-1:]):
                    depth.pop()
            elif via:
                if words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif words[0] == "LAYER":
                    library["vias"][via].add(words[1].rstrip(";"))
            elif layer:
                if words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif words[0] == "TYPE" and words[1] == "ROUTING" and layer not in library["layers"]:
                    library["layers"].append(layer)
            elif words[0] == "MACRO":
                macro = words[1]
                library["macros"][macro] = {"class": None, "size": None}
                depth = []
            elif words[0] == "VIA":
                via = words[1]
                library["vias"][via] = set()
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
        if macro or via or layer or properties:
            raise InputError(f"{path} ends inside {macro or via or layer or 'PROPERTYDEFINITIONS'}")
    if not library["macros"]:
        raise InputError(f"no macro in {', '.join(paths)}")
    return library


def kind_of(library, master):
    entry = library["macros"].get(master)
    if entry is None:
        raise InputError(f"{master} has no LEF view")
    cell_class = entry["class"]
    if cell_class.startswith("BLOCK"):
        return "macro"
    if cell_class == "CORE SPACER":
        return "spacer"
    if cell_class == "CORE WELLTAP":
        return "tap"
    if cell_class.startswith("CORE"):
        return "cell"
    raise InputError(f"{master} has class {cell_class}, which no target counts")


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if not match:
        raise InputError(f"no threshold voltage in the name of {master}")
    return VT_SUFFIX[match.group(1)]


# ---------------------------------------------------------------------------
# DEF

HEADER_WORDS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID", "TECHNOLOGY")
SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "PROPERTYDEFINITIONS")


def read_def(path, library):
    """Return the outline, rows, placed instances, pins and the layers that each kind of net uses."""
    design = {"path": path, "units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "vias": {},
              "wires": {"signal": Counter(), "power": Counter()},
              "via_uses": {"signal": Counter(), "power": Counter()},
              "examples": defaultdict(list)}
    section = None
    declared = 0
    statements = 0
    statement = []
    start = 0
    handle = open_input(path)
    print(f"targets: reading {path}", flush=True)
    for number, line in enumerate(handle, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if section is None:
            words = text.split()
            if words[0] in SECTIONS:
                section = words[0]
                declared = int(words[1]) if len(words) > 2 and words[1].isdigit() else 0
                statements = 0
            elif words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(v) / design["units"] for v in re.findall(r"-?\d+", text)]
                if len(values) != 4:
                    raise unparsed(path, number, text)
                design["die"] = tuple(values)
            elif words[0] == "ROW":
                match = re.fullmatch(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text)
                if not match:
                    raise unparsed(path, number, text)
                x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
                if count_y != 1:
                    raise unparsed(path, number, text)
                units = design["units"]
                design["rows"].append((x / units, y / units, (x + count_x * step_x) / units))
            elif words[0] == "END" and words[1:] == ["DESIGN"]:
                break
            elif words[0] not in HEADER_WORDS:
                raise unparsed(path, number, text)
            continue
        if text == f"END {section}":
            if declared and statements != declared:
                raise InputError(f"{path}: {section} declares {declared} entries and holds {statements}")
            section = None
            continue
        if not statement:
            start = number
            if not text.startswith("-") and section != "PROPERTYDEFINITIONS":
                raise unparsed(path, number, text)
        statement.append(text)
        if text.endswith(";"):
            statements += 1
            words = " ".join(statement).split()
            statement = []
            if section == "VIAS":
                read_via(design, words)
            elif section == "COMPONENTS":
                read_component(design, words, path, start)
            elif section == "PINS":
                read_pin(design, words, path, start)
            elif section in ("NETS", "SPECIALNETS"):
                read_net(design, words, path, start, library, section == "SPECIALNETS")
    else:
        raise InputError(f"{path} ends before END DESIGN")
    if design["die"] is None or not design["rows"]:
        raise InputError(f"{path} has no DIEAREA or no ROW")
    return design


def read_via(design, words):
    layers = set()
    for index, word in enumerate(words):
        if word == "LAYERS":
            layers.update(words[index + 1:index + 4])
        elif word in ("RECT", "POLYGON"):
            layers.add(words[index + 1])
    design["vias"][words[1]] = layers


def point(words, index, path, start):
    if words[index] != "(":
        raise unparsed(path, start, " ".join(words[index:index + 6]))
    end = words.index(")", index)
    return words[index + 1:end], end + 1


def read_component(design, words, path, start):
    name, master = words[1].replace("\\", ""), words[2]
    place = None
    index = 3
    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            raise unparsed(path, start, " ".join(words[index:index + 6]))
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
            values, index = point(words, index + 2, path, start)
            place = (float(values[0]) / design["units"], float(values[1]) / design["units"], words[index])
            index += 1
        elif keyword in ("SOURCE", "WEIGHT"):
            index += 3
        elif keyword == "UNPLACED":
            index += 2
        else:
            raise unparsed(path, start, " ".join(words[index:index + 6]))
    design["components"][name] = (master, place)


def read_pin(design, words, path, start):
    name = words[1].replace("\\", "")
    pin = {"use": "SIGNAL", "layers": [], "place": None}
    index = 2
    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            raise unparsed(path, start, " ".join(words[index:index + 6]))
        keyword = words[index + 1]
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = words[index + 2]
            index += 3
        elif keyword in ("PORT", "SPECIAL"):
            index += 2
        elif keyword == "LAYER":
            pin["layers"].append(words[index + 2])
            index += 3
            if words[index] == "MASK":
                index += 2
            _, index = point(words, index, path, start)
            _, index = point(words, index, path, start)
        elif keyword in ("PLACED", "FIXED", "COVER"):
            values, index = point(words, index + 2, path, start)
            pin["place"] = (float(values[0]) / design["units"], float(values[1]) / design["units"])
            index += 1
        else:
            raise unparsed(path, start, " ".join(words[index:index + 6]))
    design["pins"][name] = pin


def read_net(design, words, path, start, library, special):
    """Count the wires on each layer and the vias of the net, by power or signal use."""
    name = words[1].replace("\\", "")
    use = "SIGNAL"
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1
    routing = []
    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            raise unparsed(path, start, " ".join(words[index:index + 6]))
        keyword = words[index + 1]
        if keyword == "USE":
            use = words[index + 2]
            index += 3
        elif keyword in ("SOURCE", "NONDEFAULTRULE", "WEIGHT", "PATTERN"):
            index += 3
        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index += 2
            end = index
            while end < len(words) and words[end] != ";" and not (
                    words[end] == "+" and words[end + 1] not in ("SHAPE", "MASK", "STYLE")):
                end += 1
            routing.append(words[index:end])
            index = end
        else:
            raise unparsed(path, start, " ".join(words[index:index + 6]))
    kind = "power" if use in ("POWER", "GROUND") else "signal"
    for path_words in routing:
        read_routing(design, path_words, kind, name, library, path, start, special)


def read_routing(design, words, kind, name, library, path, start, special):
    index = 0
    while index < len(words):
        layer = words[index]
        if layer not in library["layers"]:
            raise unparsed(path, start, f"net {name}: {' '.join(words[index:index + 6])}")
        index += 1
        if special and re.fullmatch(r"\d+", words[index]):
            index += 1
        points = 0
        patch = False
        while index < len(words) and words[index] != "NEW":
            word = words[index]
            if word == "(":
                _, index = point(words, index, path, start)
                points += 1
            elif word == "RECT":
                index = words.index(")", index) + 1
                patch = True
            elif word == "VIRTUAL":
                _, index = point(words, index + 1, path, start)
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                index += 1
            elif word == "+" and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
            elif word in design["vias"] or word in library["vias"]:
                design["via_uses"][kind][word] += 1
                if len(design["examples"][(kind, word)]) < 3:
                    design["examples"][(kind, word)].append(name)
                index += 1
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
            else:
                raise unparsed(path, start, f"net {name}: {' '.join(words[index:index + 6])}")
        if points > 1 or patch:
            design["wires"][kind][layer] += 1
            if len(design["examples"][(kind, layer)]) < 3:
                design["examples"][(kind, layer)].append(name)
        index += 1


def core_box(design):
    rows = sorted(design["rows"], key=lambda row: row[1])
    heights = sorted({round(b[1] - a[1], 6) for a, b in zip(rows, rows[1:]) if b[1] > a[1]})
    if not heights:
        raise InputError(f"{design['path']}: one row, so no row height")
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + heights[0])


def via_metals(design, library, via):
    layers = design["vias"].get(via) or library["vias"].get(via, set())
    return {layer for layer in layers if layer in library["layers"]}


# ---------------------------------------------------------------------------
# Netlists and constraints

def read_netlist(path, library, module_name):
    """Return the masters of the module's instances."""
    text = open_input(path).read()
    print(f"targets: reading {path}", flush=True)
    text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    masters = Counter()
    modules = []
    offset = 0
    for chunk in text.split(";"):
        offset += len(chunk) + 1
        body = chunk.strip()
        while body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
        if not body:
            continue
        first = body.split(None, 1)[0]
        if first == "module":
            modules.append(body.split()[1].split("(")[0])
        elif first in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        else:
            match = re.match(r"(\\?[\w$]+)\s+(\\\S+|[\w$]+)\s*\(", body)
            if not match:
                begin = offset - 1 - len(chunk.lstrip())
                raise unparsed(path, text.count("\n", 0, begin) + 1, body)
            masters[match.group(1)] += 1
    if modules != [module_name]:
        raise InputError(f"{path} holds modules {modules}, not {module_name} alone")
    return masters


def read_sdc(path, variables=None, depth=0):
    """Return the clocks, the uncertainties and the timing exceptions of a constraints file and those it sources."""
    result = {"clocks": {}, "uncertainty": [], "multicycle": [], "files": [path]}
    variables = {} if variables is None else variables
    guard = []
    handle = open_input(path)
    for number, line in enumerate(handle, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"if \{!\[info exists (\w+)\]\} \{", text)
        if match:
            guard.append(match.group(1) in variables)
            continue
        if text == "}" and guard:
            guard.pop()
            continue
        if any(guard):
            continue
        words = text.split()
        if words[0] == "set" and len(words) == 3 and re.fullmatch(r"-?[\d.]+", words[2]):
            variables[words[1]] = float(words[2])
        elif words[0] == "source" and "info script" in text:
            match = re.search(r"(\w+\.sdc)\]?$", text)
            if not match or depth > 3:
                raise unparsed(path, number, text)
            sourced = read_sdc(path.rsplit("/", 1)[0] + "/" + match.group(1), variables, depth + 1)
            for key in ("uncertainty", "multicycle", "files"):
                result[key] += sourced[key]
            result["clocks"].update(sourced["clocks"])
        elif words[0] == "create_clock":
            match = re.fullmatch(r"create_clock -name (\w+) -period (\$?\w+) \[get_ports \w+\]", text)
            if not match:
                raise unparsed(path, number, text)
            period = match.group(2)
            if period.startswith("$"):
                if period[1:] not in variables:
                    raise unparsed(path, number, text)
                period = variables[period[1:]]
            result["clocks"][match.group(1)] = float(period)
        elif words[0] == "set_clock_uncertainty":
            match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\[get_clocks (\w+)\]|\[get_pins .*\])", text)
            if not match:
                raise unparsed(path, number, text)
            target = match.group(4) or "memory clock pins"
            result["uncertainty"].append((match.group(1), target, float(match.group(2)), f"{path}:{number}"))
        elif words[0] in ("set_multicycle_path",):
            result["multicycle"].append(f"{path}:{number}")
    return result


# ---------------------------------------------------------------------------
# Targets

def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def rounds_to(value, stated, places):
    return round(value, places) == round(stated, places)


def uncertainty_targets(table, level, mode, sdc, limits):
    """Compare each clock's uncertainty with the Design specification and the limits file."""
    for clock, period in sdc["clocks"].items():
        entries = [c for c in limits["timing"]["clock"] if mode in c["modes"] and c["name"] in (clock, "*")]
        if not entries:
            raise InputError(f"the limits file has no clock {clock} in mode {mode}")
        # The limits file gives periods in ns, and the constraints in the kit's unit, ps.
        if abs(period - 1000 * entries[0]["period_ns"]) > 0.5:
            raise InputError(f"{clock} period {period:g} in the constraints, {entries[0]['period_ns']} ns in the limits file")
    for kind, spec in (("setup", SETUP_UNCERTAINTY_PS), ("hold", HOLD_UNCERTAINTY_PS)):
        figures = []
        ok = True
        for clock in sdc["clocks"]:
            values = [v for k, target, v, _ in sdc["uncertainty"] if k == kind and target == clock]
            entry = next(c for c in limits["timing"]["clock"] if mode in c["modes"] and c["name"] in (clock, "*"))
            bar = 1000 * entry["uncertainty_ns"][0 if kind == "hold" else 1]
            if len(values) != 1:
                raise InputError(f"{len(values)} {kind} uncertainties on {clock} in {', '.join(sdc['files'])}")
            figures.append(f"{clock} {values[0]:g} ps")
            ok = ok and values[0] >= spec and values[0] >= bar
        table.judge(f"{kind} uncertainty, mode {mode}", level, ", ".join(figures),
                    f"{spec} ps (limits file {bar:g} ps)", ok)
    if level == "bcp_group":
        # A pin's uncertainty takes the place of the clock's at that pin, so the memories'
        # clock pins need a setup and a hold figure of their own.
        for kind, spec in (("setup", SETUP_UNCERTAINTY_PS), ("hold", MEMORY_HOLD_UNCERTAINTY_PS)):
            pins = [v for k, target, v, _ in sdc["uncertainty"] if target == "memory clock pins" and k == kind]
            if len(pins) > 1:
                raise InputError(f"{len(pins)} {kind} uncertainties on the memories' clock pins in {sdc['files'][0]}")
            figure = f"{pins[0]:g} ps" if pins else "none"
            table.judge(f"{kind} uncertainty at the memories' clock pins, mode {mode}", level, figure,
                        f"{spec} ps", bool(pins) and pins[0] >= spec)


def vt_targets(table, level, masters, library):
    counts = Counter()
    areas = Counter()
    for master, number in masters.items():
        if kind_of(library, master) != "cell":
            continue
        width, height = library["macros"][master]["size"]
        vt = vt_of(master)
        counts[vt] += number
        areas[vt] += number * width * height
    cells = sum(counts.values())
    area = sum(areas.values())
    figure = ", ".join(f"{vt} {percent(counts[vt], cells):.1f}% ({percent(areas[vt], area):.1f}% of area)"
                       for vt in ("SLVT", "LVT", "RVT"))
    table.judge("threshold voltages, final netlist", level, f"{figure} of {cells:,} cells, {area:,.1f} um2",
                f"SLVT at most {SLVT_MAX_PCT}% of cells", percent(counts["SLVT"], cells) <= SLVT_MAX_PCT)


def placed(design, library, kinds):
    """Return the count and area of the placed instances of the given kinds."""
    count = 0
    area = 0.0
    for master, place in design["components"].values():
        if kind_of(library, master) in kinds:
            if place is None:
                raise InputError(f"{design['path']}: {master} is not placed")
            width, height = library["macros"][master]["size"]
            count += 1
            area += width * height
    return count, area


def partitions(design, library):
    boxes = {}
    for name, (master, place) in design["components"].items():
        match = re.fullmatch(r"u_group(\d+)", name)
        if match and master == "bcp_group" and place:
            width, height = library["macros"][master]["size"]
            boxes[int(match.group(1))] = (place[0], place[1], place[0] + width, place[1] + height)
    if sorted(boxes) != list(range(GROUPS)):
        raise InputError(f"{design['path']}: partitions {sorted(boxes)}, not u_group0 to u_group{GROUPS - 1}")
    return boxes


def channel_targets(table, design, library):
    boxes = partitions(design, library)
    gaps = [boxes[g + 1][0] - boxes[g][2] for g in range(GROUPS - 1)]
    table.judge("channels between partitions", "bcp_top", f"{min(gaps):.3f} to {max(gaps):.3f} um",
                f"{PARTITION_CHANNEL_UM} um", all(rounds_to(gap, PARTITION_CHANNEL_UM, 0) for gap in gaps))

    # The strip is every cell below the partitions, so its top is the highest such cell's top edge.
    bottom = min(box[1] for box in boxes.values())
    strip_top = None
    in_channels = 0
    for master, place in design["components"].values():
        if kind_of(library, master) != "cell":
            continue
        if place is None:
            raise InputError(f"{design['path']}: {master} is not placed")
        width, height = library["macros"][master]["size"]
        if place[1] + height <= bottom + 1e-6:
            strip_top = max(strip_top or 0.0, place[1] + height)
        elif any(boxes[g][2] < place[0] + width and place[0] < boxes[g + 1][0] and place[1] < boxes[g][3]
                 for g in range(GROUPS - 1)):
            in_channels += 1
    if strip_top is None:
        raise InputError(f"{design['path']}: no cell below the partitions")
    core = core_box(design)
    table.add("channel between partitions and strip", "bcp_top",
              f"{bottom - strip_top:.2f} um from the strip's highest cell to the partitions, "
              f"strip {strip_top - core[1]:.2f} um high",
              f"none stated (strip about {STRIP_HEIGHT_UM} um high)", "no limit")
    table.add("cells in the channels between partitions", "bcp_top", f"{in_channels}", "none stated", "no limit")


def aspect_targets(table, level, design):
    die = design["die"]
    core = core_box(design)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    if level == "bcp_top":
        stated, places, limit = TOP_ASPECT, 1, f"{TOP_ASPECT:.1f}:1"
    else:
        stated, places = PARTITION_OUTLINE_UM[0] / PARTITION_OUTLINE_UM[1], 2
        limit = f"{stated:.2f}:1 (about {PARTITION_OUTLINE_UM[0]} x {PARTITION_OUTLINE_UM[1]} um)"
    ratio = die_width / die_height
    table.judge("aspect ratio, die", level, f"{ratio:.{places + 1}f}:1 ({die_width:g} x {die_height:g} um)", limit,
                rounds_to(ratio, stated, places))
    table.add("aspect ratio, core", level,
              f"{core_width / core_height:.{places + 1}f}:1 ({core_width:.2f} x {core_height:.2f} um)",
              "none stated (the specification gives the outline's)", "no limit")


def edge_of(x, y, die):
    if y <= die[1] + EDGE_MARGIN_UM:
        return "south"
    if y >= die[3] - EDGE_MARGIN_UM:
        return "north"
    if x <= die[0] + EDGE_MARGIN_UM:
        return "west"
    if x >= die[2] - EDGE_MARGIN_UM:
        return "east"
    return "inside"


def port_group(name):
    base = name.split("[")[0]
    return base.split("_")[0] + "_" if "_" in base else base


def pin_targets(table, level, design, library):
    die = design["die"]
    sides = defaultdict(Counter)
    buses = defaultdict(dict)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            raise InputError(f"{design['path']}: pin {name} is not placed")
        sides[port_group(name)][edge_of(*pin["place"], die)] += 1
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses[match.group(1)][int(match.group(2))] = pin["place"][0]
    stated = PIN_SIDES[level]
    for group in sorted(sides, key=lambda g: (g not in stated, g)):
        figure = ", ".join(f"{edge} ({count})" for edge, count in sorted(sides[group].items()))
        if group in stated:
            table.judge(f"pin side, {group}*" if group.endswith("_") else f"pin side, {group}", level, figure,
                        stated[group], set(sides[group]) == {stated[group]})
        else:
            table.add(f"pin side, {group}*" if group.endswith("_") else f"pin side, {group}", level, figure,
                      "none stated", "no limit")

    clock = design["pins"].get("clk")
    if clock is None:
        raise InputError(f"{design['path']}: no clk pin")
    offset = clock["place"][0] - (die[0] + die[2]) / 2
    table.judge("clk at the middle of the south edge", level, f"{offset:+.3f} um from the middle",
                f"within {EDGE_MARGIN_UM:g} um", abs(offset) <= EDGE_MARGIN_UM)

    # Each MAC bus splits evenly over the ports, and each switch-core bus over the groups.
    if level != "bcp_top":
        return
    boxes = partitions(design, library)
    for prefix, units, per_group, where in (("mac_", PORTS, PORTS // GROUPS, "under"), ("sw_", GROUPS, 1, "above")):
        wrong = []
        for bus, bits in buses.items():
            if not bus.startswith(prefix):
                continue
            if len(bits) % units:
                raise InputError(f"{design['path']}: {bus} has {len(bits)} pins, not a multiple of {units}")
            width = len(bits) // units
            for bit, x in bits.items():
                box = boxes[bit // width // per_group]
                if not box[0] <= x <= box[2]:
                    wrong.append(f"{bus}[{bit}]")
        figure = f"{len(wrong)} outside" + (f" ({', '.join(wrong[:3])})" if wrong else "")
        table.judge(f"{prefix}* pins {where} their partition", level, figure, "none outside", not wrong)


def layer_targets(table, level, design, library, limits):
    order = library["layers"]
    used = {layer for layer, count in design["wires"]["signal"].items() if count}
    for via in design["via_uses"]["signal"]:
        used |= via_metals(design, library, via)
    highest = max(used, key=order.index) if used else None
    bar = limits["routing"]["top_layer"]
    if bar != SIGNAL_TOP_LAYER[level]:
        raise InputError(f"the limits file gives {bar} as the top signal layer of {level}, "
                         f"the specification {SIGNAL_TOP_LAYER[level]}")
    table.judge("highest signal routing layer", level, f"{highest}", f"{bar}",
                highest is not None and order.index(highest) <= order.index(bar))

    wires = {layer: design["wires"]["signal"][layer] for layer in POWER_ONLY_LAYERS}
    vias = Counter()
    examples = []
    for via, count in design["via_uses"]["signal"].items():
        touched = via_metals(design, library, via) & set(POWER_ONLY_LAYERS)
        for layer in touched:
            vias[layer] += count
        if touched:
            examples += design["examples"][("signal", via)]
    for layer in POWER_ONLY_LAYERS:
        examples += design["examples"][("signal", layer)]
    pins = [name for name, pin in design["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and set(pin["layers"]) & set(POWER_ONLY_LAYERS)]
    power = sum(design["wires"]["power"][layer] for layer in POWER_ONLY_LAYERS)
    figure = "signal wires " + ", ".join(f"{layer} {wires[layer]}" for layer in POWER_ONLY_LAYERS)
    figure += ", vias " + ", ".join(f"{layer} {vias[layer]}" for layer in POWER_ONLY_LAYERS)
    figure += f", pins {len(pins)}; power wires {power}"
    if examples or pins:
        figure += f" (nets {', '.join(sorted(set(examples + pins))[:3])})"
    table.judge("M8 and M9 power only", level, figure, "no signal wire, via or pin",
                not any(wires.values()) and not vias and not pins)


def count_targets(table, level, synthesized, final, design, library, limits):
    def cells(masters):
        return sum(n for m, n in masters.items() if kind_of(library, m) == "cell")

    estimate, stated = CELL_ESTIMATE[level]
    synthesis_count = cells(synthesized)
    final_count = cells(final)
    placed_count, _ = placed(design, library, ("cell",))
    if placed_count != final_count:
        raise InputError(f"{design['path']} places {placed_count} cells, and the final netlist holds {final_count}")
    table.add("standard cells", level,
              f"{synthesis_count:,} at synthesis ({percent(synthesis_count, estimate):.0f}% of the estimate), "
              f"{final_count:,} final ({percent(final_count, estimate):.0f}%)",
              f"estimate {stated}", "no limit")
    ceiling = limits["cells"]
    table.judge("standard cells, ceiling", level, f"{synthesis_count:,} at synthesis, {final_count:,} final",
                f"{ceiling:,} at synthesis", synthesis_count <= ceiling)


def utilization_targets(table, level, stages, library):
    """Give each measure of utilization at each stage, and judge the one that the 56% is stated in."""
    for stage, design in stages:
        core = core_box(design)
        die = design["die"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        die_area = (die[2] - die[0]) * (die[3] - die[1])
        _, cell_area = placed(design, library, ("cell",))
        _, tap_area = placed(design, library, ("tap",))
        macros, macro_area = placed(design, library, ("macro",))
        filled = percent(cell_area + macro_area, core_area)
        table.add(f"utilization at {stage}, cells and macros over the core", level,
                  f"{filled:.1f}% ({cell_area:,.1f} + {macro_area:,.1f} of {core_area:,.1f} um2), "
                  f"{percent(cell_area + tap_area + macro_area, core_area):.1f}% with the taps",
                  "none stated", "no limit")
        table.add(f"utilization at {stage}, cells over the core less {macros} macros", level,
                  f"{percent(cell_area, core_area - macro_area):.1f}% ({cell_area:,.1f} of "
                  f"{core_area - macro_area:,.1f} um2)", "none stated", "no limit")
        if level == "bcp_group":
            # Budgets derives 56% from 11,800 um2 of macros and about 5,100 um2 of routed cells in
            # the 30,100 um2 outline, so only the final layout is held to it.
            outline = percent(cell_area + macro_area, die_area)
            figure = f"{outline:.1f}% ({cell_area:,.1f} + {macro_area:,.1f} of {die_area:,.1f} um2)"
            title = f"utilization at {stage}, cells and macros over the outline"
            if stage == "final layout":
                table.judge(title, level, figure, f"{UTILIZATION_PCT}%", rounds_to(outline, UTILIZATION_PCT, 0))
            else:
                table.add(title, level, figure, f"{UTILIZATION_PCT}% of the final layout", "no limit")


def read_paths(path):
    """Return the start, end, slack and cycles of each path of a setup report."""
    paths = []
    current = None
    for number, line in enumerate(open_input(path), 1):
        words = line.split()
        if line.startswith("Startpoint:"):
            if current:
                raise unparsed(path, number, f"path ending at {current['end']} has no slack")
            current = {"start": words[1], "end": None, "edges": []}
        elif line.startswith("Endpoint:") and current:
            current["end"] = re.sub(r"\$_\w+$", "", words[1])
        elif current and words[-3:-1] == ["clock", "clk"] or current and words[-4:-2] == ["clock", "clk"]:
            current["edges"].append(float(words[1]))
        elif current and words[1:2] == ["slack"]:
            if current["end"] is None or len(current["edges"]) != 2:
                raise unparsed(path, number, line)
            current["slack"] = float(words[0])
            paths.append(current)
            current = None
    if current or not paths:
        raise InputError(f"{path} has no complete path")
    return paths


def one_cycle_targets(table, bench_log, path_report, constraints, period):
    """Name the run and the paths that show the credit counters and free-list heads updated in one cycle."""
    text = open_input(bench_log).read()
    window = re.search(r"window of (\d+) cycles, (\d+) port-cycles stalled by the block", text)
    taken = re.search(r"lowest group takes (\d+) of (\d+) words \(group \d+\) and reads (\d+) of (\d+) rows", text)
    passed = re.search(r"^BENCH PASS$", text, re.M)
    if not window or not taken or not (passed or re.search(r"^BENCH FAIL", text, re.M)):
        raise InputError(f"{bench_log} has no window, rate or verdict line")
    words, offered, rows, cycles = (int(v) for v in taken.groups())
    stalled = int(window.group(2))
    full_rate = passed is not None and words == offered and rows == cycles and stalled == 0
    rate = (f"{ONE_ROW_RUN} takes {words} of {offered} words and {rows} of {cycles} rows, "
            f"{stalled} port-cycles stalled")
    multicycle = [entry for sdc in constraints for entry in sdc["multicycle"]]

    paths = read_paths(path_report)
    credit = [p for p in paths if re.match(r"u_credit\.credit_count", p["end"])]
    heads = [p for p in paths if re.match(r"u_linker\.window_(index|valid)", p["end"])]
    # Without a path of its own in the report, a register is shown by the worst path of
    # all endpoints, since no multicycle path relaxes any register
    overall = min(paths, key=lambda p: p["slack"])
    every = (f"no path of its own in the setup report at SS; worst of every endpoint "
             f"{1000 * overall['slack']:+.1f} ps ({overall['start']} to {overall['end']}), "
             f"{len(multicycle)} multicycle paths")
    if credit:
        worst = min(credit, key=lambda p: p["slack"])
        cycles_taken = (worst["edges"][1] - worst["edges"][0]) / period
        figure = (f"setup report at SS, {worst['start']} to {worst['end']} in {cycles_taken:g} cycle, "
                  f"{1000 * worst['slack']:+.1f} ps; {rate}; {len(multicycle)} multicycle paths")
        table.judge("credit counters updated in one cycle", "bcp_group", figure,
                    "one period, no multicycle path",
                    abs(cycles_taken - 1) < 1e-6 and worst["slack"] >= 0 and full_rate and not multicycle)
    else:
        table.judge("credit counters updated in one cycle", "bcp_group", f"{every}; {rate}",
                    "one period, no multicycle path", overall["slack"] >= 0 and full_rate and not multicycle)
    if heads:
        worst = min(heads, key=lambda p: p["slack"])
        table.judge("free-list heads updated in one cycle", "bcp_group",
                    f"setup report at SS, {worst['start']} to {worst['end']}, {1000 * worst['slack']:+.1f} ps",
                    "one period, no multicycle path", worst["slack"] >= 0 and not multicycle)
    else:
        table.judge("free-list heads updated in one cycle", "bcp_group",
                    f"{every}; {rate}, one cell a cycle from both lists together",
                    "one period, no multicycle path", overall["slack"] >= 0 and full_rate and not multicycle)


# ---------------------------------------------------------------------------

def print_table(table):
    header = ("Target", "Level", "Figure", "Limit", "State")
    widths = [max(len(str(row[i])) for row in table.rows + [header]) for i in range(5)]
    print()
    for row in [header] + table.rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()


def pairs(values):
    result = {}
    for value in values:
        level, _, path = value.partition("=")
        if level not in LEVELS or not path:
            raise SystemExit(f"targets: {value} is not LEVEL=PATH")
        result.setdefault(level, []).append(path)
    return result


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read {path} ({error})")


def check_level(table, level, inputs, library, constraints):
    state = {}

    def given(kind):
        if level not in inputs[kind]:
            raise InputError(f"no --{kind} for {level}")
        return inputs[kind][level] if kind == "sdc" else inputs[kind][level][0]

    def needed(key):
        if key not in state:
            raise InputError(f"the {key} could not be read")
        return state[key]

    def limits():
        state["limits"] = read_limits(given("limits"))

    def uncertainty():
        for path in given("sdc"):
            sdc = read_sdc(path)
            constraints.append(sdc)
            mode = "shift" if path.endswith("_shift.sdc") else "func"
            uncertainty_targets(table, level, mode, sdc, needed("limits"))

    def threshold_voltages():
        state["final netlist"] = read_netlist(given("netlist"), library, level)
        vt_targets(table, level, state["final netlist"], library)

    def final_layout():
        state["final layout"] = read_def(given("final"), library)

    def cell_count():
        synthesized = read_netlist(given("synthesis"), library, level)
        count_targets(table, level, synthesized, needed("final netlist"), needed("final layout"), library,
                      needed("limits"))

    def utilization():
        placement = read_def(given("place"), library)
        utilization_targets(table, level, [("placement", placement), ("final layout", needed("final layout"))],
                            library)

    steps = [
        ("limits", limits),
        ("uncertainty", uncertainty),
        ("threshold voltages", threshold_voltages),
        ("final layout", final_layout),
        ("channels", lambda: channel_targets(table, needed("final layout"), library)),
        ("aspect ratio", lambda: aspect_targets(table, level, needed("final layout"))),
        ("pin sides", lambda: pin_targets(table, level, needed("final layout"), library)),
        ("routing layers", lambda: layer_targets(table, level, needed("final layout"), library, needed("limits"))),
        ("cell count", cell_count),
        ("utilization", utilization),
    ]
    for target, step in steps:
        if target == "channels" and level != "bcp_top":
            continue
        try:
            step()
        except InputError as error:
            table.error(f"{target}, {level}", str(error))
        except (KeyError, IndexError, ValueError, TypeError) as error:
            table.error(f"{target}, {level}", f"missing or unreadable field ({error!r})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--final", action="append", default=[], help="LEVEL=DEF of the final layout")
    parser.add_argument("--place", action="append", default=[], help="LEVEL=DEF of the placement")
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=final netlist")
    parser.add_argument("--synthesis", action="append", default=[], help="LEVEL=synthesized netlist")
    parser.add_argument("--sdc", action="append", default=[], help="LEVEL=constraints of one mode")
    parser.add_argument("--limits", action="append", default=[], help="LEVEL=limits file")
    parser.add_argument("--bench", required=True, help=f"log of the testbench run {ONE_ROW_RUN}")
    parser.add_argument("--paths", required=True, help="setup report of the partition at the slow corner")
    arguments = parser.parse_args()
    inputs = {name: pairs(getattr(arguments, name)) for name in ("final", "place", "netlist", "synthesis", "sdc", "limits")}

    table = Table()
    try:
        library = read_lef(arguments.lef)
    except InputError as error:
        print(f"FAIL  LEF: {error}")
        sys.exit(1)

    constraints = []
    for level in LEVELS:
        check_level(table, level, inputs, library, constraints)
    try:
        limits = read_limits(inputs["limits"]["bcp_group"][0])
        period = next(c["period_ns"] for c in limits["timing"]["clock"] if c["name"] == "clk" and "func" in c["modes"])
        one_cycle_targets(table, arguments.bench, arguments.paths, constraints, period)
    except InputError as error:
        table.error("credit counters and free-list heads", str(error))
    except (KeyError, StopIteration) as error:
        table.error("credit counters and free-list heads", f"missing or unreadable field ({error!r})")

    print_table(table)
    for failure in table.failures:
        print(failure)
    met = sum(row[4] == "met" for row in table.rows)
    unbounded = sum(row[4] == "no limit" for row in table.rows)
    print(f"targets: {met} met, {unbounded} without a limit, {len(table.failures)} failed")
    sys.exit(1 if table.failures else 0)


if __name__ == "__main__":
    main()
