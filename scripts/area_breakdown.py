#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Display names of the units. A cell belongs to the unit that the first part
# of its instance name gives.
PARTITION_UNITS = {
    "u_cluster": "cluster_unit",
    "u_hit_store": "hit_store",
    "u_seed_queue": "seed_queue",
    "u_road_reader": "road_reader",
    "u_combiner": "combiner",
    "u_const_loader": "const_loader",
    "u_sram_const": "sram_const",
    "u_fit_merge": "fit_merge",
}
TOP_UNITS = {
    "u_core_reset_sync": "reset_sync",
    "u_link_reset_sync": "reset_sync",
    "u_link_reset_in_core": "reset_sync",
    "u_core_reset_in_link": "reset_sync",
}
CLASSES = [
    "scan flops",
    "other flops and latches",
    "clock gates",
    "arithmetic (xor, xnor)",
    "multiplexers (mux2, mux4)",
    "and-or select (a22oi, a221oi)",
    "other logic",
    "synthesis buffers and inverters",
    "repair buffers and inverters",
    "port buffers",
    "hold delay cells",
    "clock tree buffers",
    "tie cells",
    "antenna diodes",
    "fill and decap",
]
# Name prefixes of the cells that the layout adds.
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload|clock_tap_)")


def fail(text):
    sys.exit(f"area_breakdown: {text}")


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path.read_text()


# CELL VIEWS
class Master:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.width = None
        self.height = None
        self.inputs = set()
        self.outputs = set()
        self.sequential = False
        self.clock_gate = False
        self.scan = False
        self.macro = False
        self.partition = False


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced braces in a Liberty file")


# LIBERTY
def read_liberty(path, masters):
    text = read_text(path)
    found = 0
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        end = group_end(text, match.end() - 1)
        body = text[match.end():end]
        master = masters.setdefault(match.group(1), Master(match.group(1)))
        area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
        if not area:
            fail(f"{path}: cell {master.name} has no area")
        master.area = float(area.group(1))
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[pin.end():])
            if not direction:
                fail(f"{path}: pin {pin.group(1)} of {master.name} has no direction")
            if direction.group(1) == "output":
                master.outputs.add(pin.group(1))
            else:
                master.inputs.add(pin.group(1))
        master.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        master.clock_gate = "clock_gating_integrated_cell" in body
        master.scan = bool(re.search(r"\btest_cell\s*\(", body))
        found += 1
    if not found:
        fail(f"{path}: no cell found")


# LEF
def read_lef(path, masters, partition=False):
    text = read_text(path)
    found = 0
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        master = masters.setdefault(match.group(1), Master(match.group(1)))
        size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
        if not size:
            fail(f"{path}: macro {master.name} has no size")
        master.width = float(size.group(1))
        master.height = float(size.group(2))
        kind = re.search(r"\bCLASS\s+(\w+)", body)
        if kind and kind.group(1) == "BLOCK":
            master.macro = True
            master.partition = partition
            master.area = master.width * master.height
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                bit = bus_name(pin.group(1))
                if direction and direction.group(1) == "OUTPUT":
                    master.outputs.add(bit)
                else:
                    master.inputs.add(bit)
        found += 1
    if not found:
        fail(f"{path}: no macro found")


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def is_output(master, pin):
    return bus_name(pin) in master.outputs


# VERILOG NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path, top):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", read_text(path), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path}: no module {top}")
    cells = {}
    widths = {}
    for statement in module.group(1).split(";")[1:]:
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword in ("input", "output", "wire", "inout"):
            bits = None
            names = tokens[1:]
            if names and names[0] == "[":
                bits = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name != ",":
                    widths[unescape(name)] = bits
            continue
        if keyword == "assign":
            fail(f"{path}: assign statements are not expected in a mapped netlist")
        if len(tokens) < 3 or tokens[2] != "(":
            fail(f"{path}: unparsed statement: {' '.join(tokens[:8])}")
        master, name = tokens[0], unescape(tokens[1])
        cells[name] = (master, parse_pins(tokens[3:], widths))
    return cells


def bit_range(bits):
    high, low = bits
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def parse_pins(tokens, widths):
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != ".":
            index += 1
            continue
        pin = tokens[index + 1]
        depth = 0
        expression = []
        index += 2
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                depth += 1
                if depth == 1:
                    index += 1
                    continue
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            expression.append(token)
            index += 1
        pins[pin] = expand(expression, widths)
        index += 1
    return pins


def expand(tokens, widths):
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if "'" in token:
            nets.append(None)
            index += 1
            continue
        name = unescape(token)
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            nets.append(f"{name}[{tokens[index + 2]}]")
            index += 4
            continue
        if widths.get(name):
            nets.extend(f"{name}[{i}]" for i in bit_range(widths[name]))
        else:
            nets.append(name)
        index += 1
    return nets


# DEF
class Layout:
    def __init__(self):
        self.die = None
        self.rows = []
        self.components = {}
        self.blockages = []
        self.nets = {}
        self.clock_nets = set()


def def_name(name):
    return name.replace("\\", "")


def read_def(path):
    layout = Layout()
    units = 1000.0
    section = None
    statement = []
    declared = {}
    found = defaultdict(int)
    ended = False
    with open(read_path(path)) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:2] == ["END", "DESIGN"]:
                    ended = True
                elif words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) / units for w in words if re.fullmatch(r"-?\d+", w)]
                    layout.die = tuple(numbers[:4])
                elif words[0] == "ROW":
                    x, y = float(words[3]) / units, float(words[4]) / units
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x = float(words[11]) / units
                    layout.rows.append((x, y, x + count_x * step_x, count_y))
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            found[section] += 1
            if section == "COMPONENTS":
                read_component(statement, layout, units)
            elif section == "BLOCKAGES":
                read_blockage(statement, layout, units)
            elif section == "NETS":
                read_net(statement, layout)
            statement = []
    if not ended or statement or layout.die is None or not layout.rows:
        fail(f"{path}: cut short, or no die area or rows")
    for section in ("COMPONENTS", "NETS"):
        if section not in declared or found[section] != declared[section]:
            fail(f"{path}: {found[section]} of {declared.get(section, 'no')} {section.lower()} read")
    return layout


def read_path(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return path


def read_component(words, layout, units):
    name, master = def_name(words[1]), words[2]
    location = None
    if "PLACED" in words or "FIXED" in words or "FIRM" in words:
        at = words.index("(")
        location = (float(words[at + 1]) / units, float(words[at + 2]) / units, words[at + 4])
    layout.components[name] = (master, location)


def read_blockage(words, layout, units):
    if words[1] != "PLACEMENT":
        return
    numbers = [float(w) / units for w in words if re.fullmatch(r"-?\d+", w)]
    if len(numbers) != 4:
        fail(f"unparsed blockage: {' '.join(words)}")
    layout.blockages.append(tuple(numbers))


def read_net(words, layout):
    name = def_name(words[1])
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((def_name(words[index + 1]), words[index + 2]))
        index += 4
    layout.nets[name] = pins
    if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
        layout.clock_nets.add(name)


def layout_cells(layout):
    cells = {}
    for name, (master, _) in layout.components.items():
        cells[name] = (master, defaultdict(list))
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if instance not in cells:
                fail(f"net {net} names unknown component {instance}")
            cells[instance][1][pin].append(net)
    return cells


# UNITS
def unit_of(name, level):
    first = name.split(".")[0]
    if level == "partition":
        match = re.match(r"g_fit_lane\[(\d+)\]", first)
        if match:
            return f"fit_lane {match.group(1)}"
        if first.startswith("clock_tap_"):
            for prefix, unit in PARTITION_UNITS.items():
                if first.startswith(f"clock_tap_{prefix}_"):
                    return unit
        return PARTITION_UNITS.get(first)
    if first.startswith("clock_tap_"):
        first = "u_" + first[len("clock_tap_u_"):].split("_u_")[0]
    if first in TOP_UNITS:
        return TOP_UNITS[first]
    # Each best-fit selector's clock gate stands in the top module beside it.
    match = re.match(r"g_select\[(\d)\]", first)
    if match:
        return f"best_select{match.group(1)}"
    if re.fullmatch(r"u_wedge\d", first):
        return first
    if re.fullmatch(r"u_[a-z_]+\d?", first):
        return first[2:]
    return None


# CONE ATTRIBUTION
# Logic between registers is charged to the units whose registers, clock gates
# and SRAMs it feeds, in proportion to how many of them it feeds. Logic that
# feeds none of them (port buffers, wires into a partition) is charged in the
# same way to the units that feed it. A cell named after its unit is that
# unit's own.
def attribute(cells, masters, level):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (master_name, pins) in cells.items():
        master = masters[master_name]
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if is_output(master, pin):
                    drivers[net].append(name)
                else:
                    loads[net].append(name)

    endpoints = {}
    units = {}
    boundary = set()
    for name, (master_name, _) in cells.items():
        master = masters[master_name]
        unit = unit_of(name, level)
        if master.partition:
            boundary.add(name)
        elif master.sequential or master.clock_gate or master.macro:
            # The top has a few registers of its own outside every unit.
            if unit is None and level == "top" and "." not in name:
                unit = "top module"
            if unit is None:
                fail(f"register, clock gate or SRAM {name} has no unit in its name")
            endpoints[name] = len(endpoints)
            units[name] = unit
        elif unit is not None:
            units[name] = unit
    unit_masks = defaultdict(int)
    for name, bit in endpoints.items():
        unit_masks[units[name]] |= 1 << bit

    # A cell without outputs (an antenna diode) looks forward through the
    # other loads of its net.
    def neighbours(name, forward):
        master = masters[cells[name][0]]
        found = []
        for pin, nets in cells[name][1].items():
            if is_output(master, pin) != forward and (master.outputs or not forward):
                continue
            for net in nets:
                if net is not None:
                    found.extend(other for other in (loads if forward else drivers).get(net, []) if other != name)
        return found

    def cone(forward):
        masks = {}
        for root in cells:
            if root in masks or root in endpoints or root in boundary:
                continue
            stack = [(root, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    mask = 0
                    for other in neighbours(name, forward):
                        if other in endpoints:
                            mask |= 1 << endpoints[other]
                        elif other not in boundary:
                            mask |= masks.get(other, 0)
                    masks[name] = mask
                    continue
                if name in masks:
                    continue
                masks[name] = 0
                stack.append((name, True))
                for other in neighbours(name, forward):
                    if other not in endpoints and other not in boundary and other not in masks:
                        stack.append((other, False))
        return masks

    forward = cone(True)
    backward = cone(False)
    shares = {}
    for name in cells:
        if name in boundary:
            continue
        if name in units:
            shares[name] = {units[name]: 1.0}
            continue
        mask = forward.get(name, 0) or backward.get(name, 0)
        total = mask.bit_count()
        if not total:
            shares[name] = {"ports and partition pins only": 1.0}
            continue
        shares[name] = {unit: (mask & bits).bit_count() / total
                        for unit, bits in unit_masks.items() if mask & bits}
    return shares


# CELL CLASS
def cell_class(name, master, synthesized, drives_clock):
    cell = master.name
    if re.match(r"sg13g2_(fill|decap)", cell):
        return "fill and decap"
    if re.match(r"sg13g2_antenna", cell):
        return "antenna diodes"
    if re.match(r"sg13g2_tie", cell):
        return "tie cells"
    if master.clock_gate:
        return "clock gates"
    if master.sequential:
        return "scan flops" if master.scan else "other flops and latches"
    if re.match(r"sg13g2_x(n)?or", cell):
        return "arithmetic (xor, xnor)"
    if re.match(r"sg13g2_mux", cell):
        return "multiplexers (mux2, mux4)"
    if re.match(r"sg13g2_a221?oi|sg13g2_a22oi", cell) and "a21" not in cell:
        return "and-or select (a22oi, a221oi)"
    if re.match(r"sg13g2_dlygate", cell):
        return "hold delay cells"
    if re.match(r"sg13g2_(buf|inv)_", cell):
        if name in synthesized:
            return "synthesis buffers and inverters"
        if CLOCK_BUFFER.match(name) or drives_clock:
            return "clock tree buffers"
        if PORT_BUFFER.match(name):
            return "port buffers"
        return "repair buffers and inverters"
    return "other logic"


# ORIGIN OF LAYOUT CELLS
ORIGINS = [
    (re.compile(r"^clkbuf_leaf_"), "clock tree leaf buffers"),
    (re.compile(r"^clkbuf_"), "clock tree upper buffers"),
    (re.compile(r"^clock_tap_"), "SRAM clock taps"),
    (re.compile(r"^rebuffer\d"), "rebuffer (timing repair)"),
    (re.compile(r"^remap\d"), "remap (timing repair)"),
    (re.compile(r"^split\d"), "split (timing repair)"),
    (re.compile(r"^fanout\d"), "fanout (design-rule repair)"),
    (re.compile(r"^load_slew\d"), "load_slew (design-rule repair)"),
    (re.compile(r"^wire\d"), "wire (design-rule repair)"),
    (re.compile(r"^max_cap\d|^max_length\d"), "max_cap, max_length (design-rule repair)"),
    (re.compile(r"^(input|output)\d"), "port buffers"),
    (re.compile(r"^hold\d"), "hold (hold repair)"),
    (re.compile(r"^(input|partition)_diode_|^ANTENNA"), "antenna diodes"),
    (re.compile(r"^FILLER_|^TAP_|^PHY_"), "fill"),
]


def origin(name, master):
    if re.match(r"sg13g2_tie", master.name):
        return "tie cells (one per tied pin)"
    for pattern, label in ORIGINS:
        if pattern.match(name):
            return label
    return "other: " + re.sub(r"\d.*$", "", name)


# GEOMETRY
def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = -1e30
        for low, high in spans:
            if low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += (right - left) * covered
    return area


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def contains(outer, inner):
    return all([outer[0] <= inner[0] + 0.01, outer[1] <= inner[1] + 0.01,
                outer[2] >= inner[2] - 0.01, outer[3] >= inner[3] - 0.01])


def outline(master, location):
    x, y, orientation = location
    width, height = master.width, master.height
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def floorplan_overheads(layout, masters, row_height):
    # The core is the box around the rows, the macros and the blockages, since
    # rows are cut under partitions and halos.
    die = layout.die
    boxes = [(r[0], r[1], r[2], r[1] + row_height * r[3]) for r in layout.rows] + list(layout.blockages)
    srams, partitions = [], []
    for name, (master_name, location) in layout.components.items():
        master = masters[master_name]
        if master.macro and location is not None:
            box = outline(master, location)
            boxes.append(box)
            (partitions if master.partition else srams).append(box)
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    halos, keep_outs, channels = [], [], []
    for blockage in layout.blockages:
        box = clip(blockage, core)
        if any(contains(box, sram) for sram in srams):
            halos.append(box)
        elif box[2] - box[0] < 6.0 and box[3] - box[1] > 0.5 * (core[3] - core[1]):
            keep_outs.append(box)
        else:
            channels.append(box)
    layers = [("partitions", partitions), ("SRAM outlines", srams), ("SRAM halos and SRAM channels", halos),
              ("keep-outs along partition edges", keep_outs), ("other blocked channels", channels)]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    rows = [("die", die_area), ("die margin outside the core", die_area - core_area), ("core", core_area)]
    boxes = []
    taken = 0.0
    for label, group in layers:
        boxes += group
        covered = union_area(boxes)
        rows.append((label, covered - taken))
        taken = covered
    rows.append(("free for cells", core_area - taken))
    return rows, core


# REPORT
def tabulate(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(v).ljust(widths[i]) if i == 0 else str(v).rjust(widths[i])
                               for i, v in enumerate(row)))


GROUPS = [
    ("flops", ["scan flops", "other flops and latches"]),
    ("gates", ["clock gates"]),
    ("xor", ["arithmetic (xor, xnor)"]),
    ("select", ["multiplexers (mux2, mux4)", "and-or select (a22oi, a221oi)"]),
    ("logic", ["other logic", "synthesis buffers and inverters"]),
    ("repair", ["repair buffers and inverters", "port buffers", "hold delay cells"]),
    ("tree", ["clock tree buffers"]),
    ("tie,diode", ["tie cells", "antenna diodes"]),
]


def breakdown(title, cells, masters, level, synthesized, clock_nets, areas, arrays_shown=0):
    missing = sorted({m for m, _ in cells.values() if m not in masters or masters[m].area is None})
    if missing:
        fail(f"{title}: no Liberty or LEF view for {', '.join(missing)}")
    shares = attribute(cells, masters, level)
    by_unit = defaultdict(lambda: defaultdict(float))
    count_by_unit = defaultdict(float)
    by_class = defaultdict(float)
    count_by_class = defaultdict(int)
    sram_by_unit = defaultdict(float)
    for name, (master_name, pins) in cells.items():
        master = masters[master_name]
        if master.partition:
            continue
        if master.macro:
            for unit, share in shares[name].items():
                sram_by_unit[unit] += areas(master) * share
            continue
        drives_clock = any(net in clock_nets for pin, nets in pins.items() if is_output(master, pin) for net in nets)
        kind = cell_class(name, master, synthesized, drives_clock)
        by_class[kind] += areas(master)
        count_by_class[kind] += 1
        if kind == "fill and decap":
            continue
        for unit, share in shares[name].items():
            by_unit[unit][kind] += areas(master) * share
            count_by_unit[unit] += share

    counted = [kind for kind in CLASSES if kind != "fill and decap"]
    total_cells = sum(count_by_class[kind] for kind in counted)
    total_area = sum(by_class[kind] for kind in counted)
    print(f"\n== {title}")
    print(f"  cells {total_cells}, cell area {total_area:.0f} um2 (fill and decap left out), "
          f"SRAMs {len(sram_by_unit) and sum(1 for m, _ in cells.values() if masters[m].macro and not masters[m].partition)}"
          f" with {sum(sram_by_unit.values()):.0f} um2")
    rows = [[kind, count_by_class[kind], f"{by_class[kind]:.0f}",
             f"{100 * by_class[kind] / total_area:.1f}" if kind in counted else ""]
            for kind in CLASSES if count_by_class[kind]]
    tabulate("by cell class", ["class", "cells", "um2", "% of cells"], rows)

    rows = []
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        area = sum(by_unit[unit].values())
        row = [unit, f"{count_by_unit[unit]:.0f}", f"{area:.0f}", f"{100 * area / total_area:.1f}"]
        row += [f"{sum(by_unit[unit][kind] for kind in kinds):.0f}" for _, kinds in GROUPS]
        row.append(f"{sram_by_unit.get(unit, 0):.0f}")
        rows.append(row)
    tabulate("by unit (um2)", ["unit", "cells", "um2", "%"] + [g for g, _ in GROUPS] + ["SRAM"], rows)

    # Register arrays by name, with bit indices and the mapped flop's suffix taken off
    if not arrays_shown:
        return by_class
    arrays = defaultdict(lambda: [0, 0.0])
    for name, (master_name, _) in cells.items():
        master = masters[master_name]
        if master.sequential and not master.macro and not master.clock_gate:
            array = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
            arrays[array][0] += 1
            arrays[array][1] += areas(master)
    largest = sorted(arrays.items(), key=lambda item: -item[1][1])[:arrays_shown]
    tabulate(f"largest register arrays ({len(arrays)} in all)", ["register", "bits", "um2"],
             [[array, bits, f"{area:.0f}"] for array, (bits, area) in largest])
    return by_class


def main():
    parser = argparse.ArgumentParser(description="Area of a level by unit and cell class, from its netlist and layout.")
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--top", required=True, help="module name of the level")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell and SRAM LEF")
    parser.add_argument("--partition-lef", nargs="*", default=[], help="abstracts of hardened partitions")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--layout", required=True, help="routed DEF")
    parser.add_argument("--row-height", type=float, default=3.78)
    args = parser.parse_args()

    # VIEWS
    masters = {}
    for path in args.liberty:
        read_liberty(path, masters)
    for path in args.lef:
        read_lef(path, masters)
    for path in args.partition_lef:
        read_lef(path, masters, partition=True)
    # Synthesis counts Liberty areas and the layout counts LEF footprints. The
    # two differ for sg13g2_a22oi_1 (0.4%) and sg13g2_sdfrbpq_2 (10%).
    footprints = {}
    for name, master in masters.items():
        if master.width is None:
            fail(f"{name}: no LEF view")
        footprints[name] = master.width * master.height

    # SYNTHESIS
    synthesized = read_verilog(args.netlist, args.top)
    breakdown(f"{args.top} as synthesized ({args.netlist}), Liberty areas", synthesized, masters, args.level,
              set(synthesized), set(), lambda master: master.area)

    # LAYOUT
    layout = read_def(args.layout)
    cells = layout_cells(layout)
    by_class = breakdown(f"{args.top} as routed ({args.layout}), LEF footprints", cells, masters, args.level,
                         set(synthesized), layout.clock_nets, lambda master: footprints[master.name], 24)
    added = defaultdict(lambda: [0, 0.0])
    swapped = 0.0
    resized = 0.0
    for name, (master_name, _) in cells.items():
        master = masters[master_name]
        if master.macro:
            continue
        if name in synthesized:
            before = masters[synthesized[name][0]]
            change = footprints[master.name] - footprints[before.name]
            if master.scan and not before.scan:
                swapped += change
            else:
                resized += change
            continue
        label = origin(name, master)
        added[label][0] += 1
        added[label][1] += footprints[master.name]
    rows = [[label, count, f"{area:.0f}"] for label, (count, area) in sorted(added.items(), key=lambda i: -i[1][1])]
    rows.append(["scan flops in place of plain flops", "", f"{swapped:.0f}"])
    rows.append(["resizing of synthesized cells", "", f"{resized:.0f}"])
    tabulate("cells that the layout added or changed", ["origin", "cells", "um2"], rows)

    # FLOORPLAN
    floorplan = read_def(args.floorplan)
    overheads, core = floorplan_overheads(floorplan, masters, args.row_height)
    tabulate(f"floorplan ({args.floorplan}), core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um",
             ["area", "um2"], [[label, f"{value:.0f}"] for label, value in overheads])
    free = dict(overheads)["free for cells"]
    cell_area = sum(area for kind, area in by_class.items() if kind != "fill and decap")
    print(f"\n  routed cell area {cell_area:.0f} um2 over {free:.0f} um2 free: {100 * cell_area / free:.1f}% utilization")


if __name__ == "__main__":
    main()
