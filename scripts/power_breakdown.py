#!/usr/bin/env python3
import argparse
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import area_breakdown as area  # noqa: E402

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw", "internal_power_mw", "switching_power_mw"]
GROUP_FIGURES = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
PART_FIGURES = ["internal_power_mw", "switching_power_mw", "leakage_power_mw"]
TOLERANCE = 0.001
CLASSES = ["clock-tree buffers", "clock gates", "flops", "SRAMs", "partitions", "repair buffers",
           "port buffers", "lane arithmetic", "other logic"]
CLOCK_PATH = re.compile(r"sg13g2_(buf|inv|dlygate)")
MOSTLY_HELD = 0.5
NEARLY_ALWAYS_HELD = 0.9
CLOSED_GATE = 0.05


def fail(text):
    sys.exit(f"FAIL power_breakdown: {text}")


# Messages of the shared readers carry this script's name.
area.fail = fail


def read_text(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path).read_text()


# SIGN-OFF REPORTS
def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    figures = report.get("figures", {})
    values = {}
    for key in FIGURES:
        value = figures.get(key)
        if not isinstance(value, (int, float)):
            fail(f"{path}: no figure {key}")
        values[key] = float(value)
    return values


def read_instances(path):
    lines = read_text(path).split("\n")
    if lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{path}: unexpected header {lines[0][:80]!r}")
    if lines[-1] != "":
        fail(f"{path}: cut short, no newline after line {len(lines)}")
    table = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}: unparsed line {number}: {line[:100]!r}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path}: line {number}: total is not internal + switching + leakage")
        if fields[0] in table:
            fail(f"{path}: line {number}: instance {fields[0]} listed twice")
        table[fields[0]] = (fields[1], internal, switching, leakage, total)
    return table


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    trailer = False
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if not trailer:
            match = ACTIVITY.match(line)
            if match:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}: unparsed line {number}: {line[:100]!r}")
                continue
            if line.startswith("foreach "):
                trailer = True
                continue
            fail(f"{path}: unparsed line {number}: {line[:100]!r}")
    if not trailer or not activity:
        fail(f"{path}: cut short, no annotation loop after the pin activities")
    return activity


def read_hold(path):
    flops, ports, counts, sources = {}, defaultdict(dict), {}, {}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "flop" and len(fields) == 5:
                flops[fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
            elif fields[0] == "clock" and len(fields) == 3:
                sources[fields[1]] = int(fields[2])
            elif fields[0] == "sram" and len(fields) == 5:
                ports[fields[1]][(fields[2], fields[3])] = int(fields[4])
            elif fields[0] == "count" and len(fields) == 3:
                counts[fields[1]] = int(fields[2])
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}: unparsed line {number}: {line[:100]!r}")
    if "cycles" not in counts:
        fail(f"{path}: no cycle count")
    return flops, sources, ports, counts


# CELL VIEWS AND CONNECTIVITY
def read_views(liberty, lef, partition_lef):
    masters = {}
    for path in liberty:
        area.read_liberty(path, masters)
    for path in lef:
        area.read_lef(path, masters)
    for path in partition_lef:
        area.read_lef(path, masters, partition=True)
    return masters


def read_layout(path, masters):
    layout = area.read_def(path)
    cells = area.layout_cells(layout)
    missing = sorted({master for master, _ in cells.values() if master not in masters})
    if missing:
        fail(f"{path}: no Liberty or LEF view for {', '.join(missing)}")
    return layout, cells


def net_drivers(layout, cells, masters):
    drivers = {}
    ports = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                ports.setdefault(net, pin)
            elif area.is_output(masters[cells[instance][0]], pin):
                drivers[net] = (instance, pin)
    return drivers, ports


def is_flop(master):
    return master.sequential and not master.clock_gate and not master.macro


# CLOCK SOURCES
# Each flop's and clock gate's clock pin is traced back through buffers and
# inverters to the clock gate or the clock port that drives it.
class ClockTree:
    def __init__(self, layout, cells, masters):
        self.cells = cells
        self.masters = masters
        self.drivers, self.ports = net_drivers(layout, cells, masters)
        self.source = {}
        self.buffers = defaultdict(set)
        for name, (master_name, pins) in cells.items():
            master = masters[master_name]
            if is_flop(master) or master.clock_gate:
                clock_pin = "CLK"
                if clock_pin not in pins:
                    fail(f"{name} ({master_name}) has no connected CLK pin")
                self.source[name] = self.trace(name, pins[clock_pin][0])

    def trace(self, name, net):
        path = []
        while True:
            if net in self.drivers:
                driver, _ = self.drivers[net]
                driver_master = self.masters[self.cells[driver][0]]
                if driver_master.clock_gate:
                    break
                if not CLOCK_PATH.match(driver_master.name):
                    fail(f"clock of {name} comes from {driver} ({driver_master.name}), not a buffer, gate or port")
                path.append(driver)
                inputs = [nets[0] for pin, nets in self.cells[driver][1].items()
                          if not area.is_output(driver_master, pin) and nets and nets[0]]
                if len(inputs) != 1:
                    fail(f"clock buffer {driver} has {len(inputs)} inputs")
                net = inputs[0]
                continue
            if net in self.ports:
                driver = "port " + self.ports[net]
                break
            fail(f"clock net {net} of {name} has no driver")
        for buffer in path:
            self.buffers[driver].add(buffer)
        return driver

    def root(self, name):
        source = self.source[name]
        while not source.startswith("port "):
            source = self.source[source]
        return source[len("port "):]


# REPORT
class Table:
    def __init__(self, title, header):
        self.title = title
        self.header = header
        self.rows = []

    def add(self, *row):
        self.rows.append([str(value) for value in row])

    def show(self, rst):
        if rst:
            print(f"\n{self.title}\n")
            rows = [[f"``{row[0]}``" if row[0] and re.search(r"[\[\]_.*]", row[0]) else row[0]] + row[1:]
                    for row in self.rows]
        else:
            print(f"\n{self.title}")
            rows = self.rows
        widths = [max(len(row[i]) for row in [self.header] + rows) for i in range(len(self.header))]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(self.header[i].ljust(widths[i]) for i in range(len(widths))), rule]
        for row in rows:
            lines.append("  ".join(value.rjust(widths[i]) if i and re.fullmatch(r"[-+0-9.]*", value)
                                   else value.ljust(widths[i]) for i, value in enumerate(row)).rstrip())
        lines.append(rule)
        print("\n".join(lines if rst else lines[1:2] + lines[3:-1]))


def say(text):
    print("\n" + textwrap.fill(text, 90))


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}" if whole else ""


def group_name(name):
    return re.sub(r"\[\d+\]", "[]", name.split("$")[0]).removesuffix("[]")


# POWER CLASS
def power_class(name, master, kind, shares, level):
    if master.partition:
        return "partitions"
    if master.macro:
        return "SRAMs"
    if master.clock_gate:
        return "clock gates"
    if master.sequential:
        return "flops"
    if kind == "clock tree buffers":
        return "clock-tree buffers"
    if kind in ("repair buffers and inverters", "hold delay cells"):
        return "repair buffers"
    if kind == "port buffers":
        return "port buffers"
    if (level == "partition" and kind == "arithmetic (xor, xnor)"
            and shares and all(unit.startswith("fit_lane") for unit in shares)):
        return "lane arithmetic"
    return "other logic"


# SRAM CLOCK PINS
# The macro's clock-pin energy depends on its enables through the Liberty
# "when" conditions. Static timing multiplies the enables' probabilities as if
# they were independent, while the wrappers tie MEN to REN or WEN.
def read_clock_energy(path):
    text = read_text(path)
    energy = defaultdict(list)
    for pin in re.finditer(r"\bpin\s*\(\s*([AB]_CLK)\s*\)\s*\{", text):
        body = text[pin.end():area.group_end(text, pin.end() - 1)]
        for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{", body):
            block = body[group.end():area.group_end(body, group.end() - 1)]
            when = re.search(r'\bwhen\s*:\s*"([^"]*)"', block)
            rise = re.search(r"rise_power\s*\(\s*\"?\w*\"?\s*\)\s*\{\s*values\s*\(\s*\"?([0-9.eE+-]+)", block)
            if not when or not rise:
                fail(f"{path}: unparsed internal power of {pin.group(1)}")
            literals = [term.strip() for term in when.group(1).split("&")]
            if not all(re.fullmatch(r"!?\s*[AB]_(MEN|WEN|REN)", term) for term in literals):
                fail(f"{path}: unparsed condition {when.group(1)!r} of {pin.group(1)}")
            energy[pin.group(1)[0]].append(([(term.lstrip("!").strip(), not term.startswith("!"))
                                             for term in literals], float(rise.group(1)) * 1e-12))
    if set(energy) - {"A", "B"} or "A" not in energy:
        fail(f"{path}: no clock-pin internal power")
    return energy


def condition_probability(terms, probability):
    value = 1.0
    for pin, high in terms:
        value *= probability(pin) if high else 1.0 - probability(pin)
    return value


def main():
    parser = argparse.ArgumentParser(description="Power of a level by unit, cell class, clock gate, register and SRAM.")
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder (report.json, power/, activity/)")
    parser.add_argument("--partition-signoff", help="the partition's sign-off folder, for the top")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell and SRAM LEF")
    parser.add_argument("--sram-liberty", nargs="+", required=True, help="typical Liberty of each SRAM")
    parser.add_argument("--partition-lef", nargs="*", default=[], help="abstracts of hardened partitions")
    parser.add_argument("--layout", required=True, help="routed DEF of the level")
    parser.add_argument("--hold", required=True, help="register and SRAM counts of the workload's simulation")
    parser.add_argument("--rst", action="store_true", help="print the tables as reStructuredText")
    parser.add_argument("--rows", type=int, default=20, help="rows of the longer tables")
    args = parser.parse_args()
    top = args.level == "top"

    # INPUTS
    signoff = Path(args.signoff)
    figures = read_report(signoff / "report.json")
    instances = read_instances(signoff / "power" / "instances.tsv")
    activity = read_activity(signoff / "activity" / "activity.tcl")
    masters = read_views(args.liberty, args.lef, args.partition_lef)
    layout, cells = read_layout(args.layout, masters)
    hold_flops, clock_edges, sram_ports, counts = read_hold(args.hold)
    partition_mw = 0.0
    if top:
        if not args.partition_signoff:
            fail("the top needs --partition-signoff")
        partition_mw = read_report(Path(args.partition_signoff) / "report.json")["power_mw"]

    only_table = sorted(set(instances) - set(cells))
    only_layout = sorted(set(cells) - set(instances))
    if only_table or only_layout:
        fail(f"the power table and the layout differ: {len(only_layout)} instances only in {args.layout} "
             f"(first {only_layout[:3]}), {len(only_table)} only in the table (first {only_table[:3]})")
    for name, (cell, *_) in instances.items():
        if cell != cells[name][0]:
            fail(f"{name} is {cell} in the power table and {cells[name][0]} in the layout")

    # TOTALS
    # The top counts each partition at the power of the partition's own run,
    # and its table gives the partitions no power of their own.
    partitions = sorted(name for name in cells if masters[cells[name][0]].partition)
    if any(instances[name][4] for name in partitions):
        fail("the top's power table gives a partition power of its own")
    table_total = sum(row[4] for row in instances.values()) * 1e3
    counted = table_total + len(partitions) * partition_mw
    checks = [("power_mw", counted, "the table's instances" + (" and the partitions" if top else ""))]
    for key, column in zip(PART_FIGURES, (1, 2, 3)):
        checks.append((key, sum(row[column] for row in instances.values()) * 1e3, "the table's instances"))
    checks.append(("power_mw", sum(figures[key] for key in GROUP_FIGURES), "the four groups"))
    for key, value, what in checks:
        if abs(value - figures[key]) > TOLERANCE * abs(figures[key]):
            fail(f"{key} is {figures[key]:.4f} mW, but {what} add up to {value:.4f} mW")
    own_mw = figures["power_mw"] - len(partitions) * partition_mw

    # CLASSES AND UNITS
    clock_nets = layout.clock_nets
    shares = area.attribute(cells, masters, args.level)
    tree = ClockTree(layout, cells, masters)
    in_tree = {buffer for buffers in tree.buffers.values() for buffer in buffers}
    kind_of = {}
    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    for name, (master_name, pins) in cells.items():
        master = masters[master_name]
        drives_clock = name in in_tree or any(net in clock_nets for pin, nets in pins.items()
                                              if area.is_output(master, pin) for net in nets)
        kind = area.cell_class(name, master, set(), drives_clock)
        if master.partition:
            power = partition_mw * 1e-3
            parts = (0.0, 0.0, 0.0)
        else:
            power = instances[name][4]
            parts = instances[name][1:4]
        label = power_class(name, master, kind, shares.get(name), args.level)
        kind_of[name] = label
        row = by_class[label]
        row[0] += 1
        row[1] += power
        for index, value in enumerate(parts):
            row[2 + index] += value
        if master.partition:
            by_unit[name]["partitions"] += power
            continue
        for unit, part in shares[name].items():
            by_unit[unit][label] += power * part

    level_title = "top" if top else "partition"
    figure_table = Table(f"Power check figures of the {level_title} (mW)",
                         ["figure", "sign-off", "partitions", "own"] if top else ["figure", "sign-off"])
    for key in FIGURES:
        if top:
            less = len(partitions) * partition_mw if key in ("power_mw", "macro_power_mw") else 0.0
            figure_table.add(key, f"{figures[key]:.3f}", f"{less:.3f}", f"{figures[key] - less:.3f}")
        else:
            figure_table.add(key, f"{figures[key]:.3f}")
    figure_table.show(args.rst)
    if top:
        say(f"The top counts each of its {len(partitions)} partitions at the partition run's power_mw "
              f"({partition_mw:.3f} mW) inside macro_power_mw, and its power table gives them none. "
              f"Its own share is {figures['power_mw']:.3f} - {len(partitions)} x {partition_mw:.3f} = {own_mw:.3f} mW.")

    sign_off_groups = {"clock_power_mw": ["clock-tree buffers", "clock gates"], "sequential_power_mw": ["flops"],
                       "macro_power_mw": ["SRAMs", "partitions"]}
    grouped = set(label for labels in sign_off_groups.values() for label in labels)
    sign_off_groups["combinational_power_mw"] = [label for label in CLASSES if label not in grouped]
    group_table = Table("Sign-off groups against the classes below (mW)",
                        ["group", "sign-off", "classes", "classes counted"])
    for key in GROUP_FIGURES:
        value = sum(by_class[label][1] for label in sign_off_groups[key]) * 1e3
        group_table.add(key, f"{figures[key]:.3f}", f"{value:.3f}", ", ".join(sign_off_groups[key]))
    group_table.show(args.rst)

    # At the top a share of the own power is given beside the share of the whole.
    def shares_of(power, partition):
        whole = [share(power * 1e3, figures["power_mw"])]
        return whole + ([""] if partition else [share(power * 1e3, own_mw)]) if top else whole

    own_column = ["% own"] if top else []
    class_table = Table(f"Power by cell class, {level_title}",
                        ["class", "cells", "mW", "%"] + own_column + ["internal", "switching", "leakage"])
    for label in CLASSES:
        cells_in, power, internal, switching, leakage = by_class[label]
        if cells_in:
            class_table.add(label, cells_in, mw(power), *shares_of(power, label == "partitions"),
                            mw(internal), mw(switching), f"{leakage * 1e6:.1f} uW")
    total = [sum(by_class[label][i] for label in CLASSES) for i in range(5)]
    class_table.add("total", total[0], mw(total[1]), *shares_of(total[1], True),
                    mw(total[2]), mw(total[3]), f"{total[4] * 1e6:.1f} uW")
    class_table.show(args.rst)

    columns = [("tree", ["clock-tree buffers"]), ("gates", ["clock gates"]), ("flops", ["flops"]),
               ("SRAM", ["SRAMs", "partitions"]), ("repair", ["repair buffers", "port buffers"]),
               ("logic", ["lane arithmetic", "other logic"])]
    unit_table = Table(f"Power by unit, {level_title} (mW)", ["unit", "mW", "%"] + own_column + [c for c, _ in columns])
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        power = sum(by_unit[unit].values())
        unit_table.add(unit, f"{power * 1e3:.3f}", *shares_of(power, unit in partitions),
                       *[f"{sum(by_unit[unit][label] for label in labels) * 1e3:.3f}" for _, labels in columns])
    unit_table.add("total", f"{sum(sum(u.values()) for u in by_unit.values()) * 1e3:.3f}",
                   *shares_of(sum(sum(u.values()) for u in by_unit.values()), True),
                   *[f"{sum(by_unit[u][label] for u in by_unit for label in labels) * 1e3:.3f}"
                     for _, labels in columns])
    unit_table.show(args.rst)

    # CLOCK GATES
    flops = [name for name, (master_name, _) in cells.items() if is_flop(masters[master_name])]
    missing = [name for name in flops if name not in hold_flops]
    if missing:
        fail(f"{args.hold}: {len(missing)} flops have no simulation counts (first {missing[:3]})")

    def root_cycles(name):
        edges = clock_edges.get("port " + tree.root(name))
        if not edges:
            fail(f"{args.hold}: no edges of the clock port {tree.root(name)}")
        return edges

    def gate_duty(name):
        source = tree.source[name]
        if source.startswith("port "):
            return None
        pin = f"{source}.GATE"
        if pin not in activity:
            fail(f"no activity for {pin}")
        return activity[pin][1]

    def clock_cycles_per_second(name):
        pin = tree.root(name)
        if pin not in activity:
            fail(f"no activity for the clock port {pin}")
        return activity[pin][0] / 2

    gated = [name for name in flops if not tree.source[name].startswith("port ")]
    flop_power = sum(instances[name][4] for name in flops)
    gated_power = sum(instances[name][4] for name in gated)
    say(f"{len(gated)} of {len(flops)} flops ({share(len(gated), len(flops))}%) are behind a clock gate, "
          f"with {gated_power * 1e3:.3f} of {flop_power * 1e3:.3f} mW of flop power.")

    gates = [name for name, (master_name, _) in cells.items() if masters[master_name].clock_gate]
    behind = defaultdict(list)
    for name in flops:
        behind[tree.source[name]].append(name)
    gate_groups = defaultdict(list)
    for name in gates:
        gate_groups[group_name(name)].append(name)
    gate_table = Table("Clock gates by group (enable duty is the GATE pin's probability of 1)",
                       ["gate group", "gates", "duty min", "mean", "max", "simulated", "flops", "flop mW",
                        "tree mW", "gate mW"])
    for group, members in sorted(gate_groups.items(),
                                 key=lambda item: -sum(instances[f][4] for g in item[1] for f in behind[g])):
        duties = [activity.get(f"{gate}.GATE", (0, None))[1] for gate in members]
        if None in duties:
            fail(f"no activity for the GATE pin of a gate of {group}")
        flops_behind = [flop for gate in members for flop in behind[gate]]
        simulated = sum(clock_edges.get(gate, 0) / root_cycles(gate) for gate in members) / len(members)
        gate_table.add(group, len(members), f"{min(duties):.4f}", f"{sum(duties) / len(duties):.4f}",
                       f"{max(duties):.4f}", f"{simulated:.4f}", len(flops_behind),
                       mw(sum(instances[f][4] for f in flops_behind)),
                       mw(sum(instances[b][4] for gate in members for b in tree.buffers[gate])),
                       mw(sum(instances[gate][4] for gate in members)))
    for port in sorted(source for source in behind if source.startswith("port ")):
        gate_table.add(f"{port[5:]} (no gate)", "", "", "", "", "", len(behind[port]),
                       mw(sum(instances[f][4] for f in behind[port])),
                       mw(sum(instances[b][4] for b in tree.buffers[port])), "")
    gate_table.show(args.rst)

    # REGISTER GROUPS
    groups = defaultdict(list)
    for name in flops:
        groups[group_name(name)].append(name)

    def group_row(members):
        power = sum(instances[name][4] for name in members)
        duties = [gate_duty(name) for name in members]
        gated_duties = [duty for duty in duties if duty is not None]
        duty = f"{sum(gated_duties) / len(gated_duties):.4f}" if gated_duties else "no gate"
        if gated_duties and len(gated_duties) < len(members):
            duty += " (part)"
        edges = sum(hold_flops[name][1] for name in members)
        held = sum(hold_flops[name][2] for name in members)
        clocked = sum(hold_flops[name][1] / root_cycles(name) for name in members) / len(members)
        toggles = []
        for name in members:
            pin = f"{name}.D"
            if pin not in activity:
                fail(f"no activity for {pin}")
            toggles.append(activity[pin][0] / clock_cycles_per_second(name))
        return power, duty, edges, held, clocked, sum(toggles) / len(toggles)

    def largest(count):
        return f"the {args.rows} largest of {count}" if count > args.rows else f"all {count}"

    register_table = Table(f"Register groups by power, {largest(len(groups))}",
                           ["register", "flops", "mW", "uW/flop", "gate duty", "clocked/cycle", "held",
                            "D toggles/cycle"])
    rows = []
    for group, members in groups.items():
        rows.append((group, members) + group_row(members))
    rows.sort(key=lambda row: -row[2])
    for group, members, power, duty, edges, held, clocked, toggles in rows[:args.rows]:
        register_table.add(group, len(members), mw(power), f"{power * 1e6 / len(members):.2f}", duty,
                           f"{clocked:.3f}", f"{held / edges:.3f}" if edges else "", f"{toggles:.3f}")
    rest = rows[args.rows:]
    register_table.add(f"other {len(rest)} groups", sum(len(row[1]) for row in rest),
                       mw(sum(row[2] for row in rest)), "", "", "", "", "")
    register_table.add("all flops", len(flops), mw(flop_power), f"{flop_power * 1e6 / len(flops):.2f}", "", "", "", "")
    register_table.show(args.rst)

    held_rows = [row for row in rows if row[4] and row[5] / row[4] > NEARLY_ALWAYS_HELD]
    held_rows.sort(key=lambda row: -row[2])
    held_table = Table(f"Registers that held their value in more than {100 * NEARLY_ALWAYS_HELD:.0f}% of their "
                       f"clocked cycles, {largest(len(held_rows))}",
                       ["register", "flops", "mW", "uW/flop", "gate duty", "clocked/cycle", "held"])
    for group, members, power, duty, edges, held, clocked, toggles in held_rows[:args.rows]:
        held_table.add(group, len(members), mw(power), f"{power * 1e6 / len(members):.2f}", duty, f"{clocked:.3f}",
                       f"{held / edges:.3f}")
    rest = held_rows[args.rows:]
    held_table.add(f"other {len(rest)} groups", sum(len(row[1]) for row in rest), mw(sum(row[2] for row in rest)),
                   "", "", "", "")
    held_table.add("all groups above", sum(len(row[1]) for row in held_rows), mw(sum(row[2] for row in held_rows)),
                   "", "", "", "")
    held_table.show(args.rst)
    ungated = [row for row in held_rows if row[3] == "no gate"]
    say(f"Of these, {sum(len(row[1]) for row in ungated)} flops in {len(ungated)} groups "
          f"({mw(sum(row[2] for row in ungated))} mW) have no clock gate.")

    # A flop behind a closed gate still draws power when its D input toggles.
    closed = [row for row in rows if row[3] != "no gate" and not row[3].endswith("(part)")
              and float(row[3]) < CLOSED_GATE]
    closed.sort(key=lambda row: -row[2])
    closed_table = Table(f"Registers behind gates open in less than {100 * CLOSED_GATE:.0f}% of cycles, "
                         f"{largest(len(closed))}",
                         ["register", "flops", "mW", "uW/flop", "gate duty", "D toggles/cycle"])
    for group, members, power, duty, edges, held, clocked, toggles in closed[:args.rows]:
        closed_table.add(group, len(members), mw(power), f"{power * 1e6 / len(members):.2f}", duty, f"{toggles:.3f}")
    closed_table.add("all groups above", sum(len(row[1]) for row in closed), mw(sum(row[2] for row in closed)),
                     "", "", "")
    closed_table.show(args.rst)

    unit_flops = defaultdict(list)
    for name in flops:
        unit_flops[area.unit_of(name, args.level) or "top module"].append(name)
    hold_table = Table("Flops by unit: share of clocked cycles in which the value held",
                       ["unit", "flops", "gated", "flop mW", "held", "held > 50%", "their mW", "held > 90%",
                        "their mW"])

    def held_over(members, limit):
        return [name for name in members if hold_flops[name][1] and hold_flops[name][2] > limit * hold_flops[name][1]]

    def hold_row(unit, members):
        edges = sum(hold_flops[name][1] for name in members)
        held = sum(hold_flops[name][2] for name in members)
        most = held_over(members, MOSTLY_HELD)
        nearly = held_over(members, NEARLY_ALWAYS_HELD)
        hold_table.add(unit, len(members), sum(1 for name in members if name in gated_set),
                       mw(sum(instances[f][4] for f in members)), f"{held / edges:.3f}" if edges else "",
                       len(most), mw(sum(instances[f][4] for f in most)),
                       len(nearly), mw(sum(instances[f][4] for f in nearly)))

    gated_set = set(gated)
    for unit, members in sorted(unit_flops.items(), key=lambda item: -sum(instances[f][4] for f in item[1])):
        hold_row(unit, members)
    hold_row("total", flops)
    hold_table.show(args.rst)

    # SRAMS
    energies = {}
    for path in args.sram_liberty:
        match = re.search(r"(RM_IHPSG13_\w+?_c\d_bm_bist)", Path(path).name)
        if not match:
            fail(f"{path}: no SRAM name in the file name")
        energies[match.group(1)] = read_clock_energy(path)
    sram_table = Table("SRAM ports: enable duty and clock-pin power",
                       ["SRAM port", "mW", "MEN", "WEN", "REN", "reads/cycle", "writes/cycle", "STA clock mW",
                        "joint clock mW"])
    srams = sorted((name for name, (m, _) in cells.items() if masters[m].macro and not masters[m].partition),
                   key=lambda name: -instances[name][4])
    for name in srams:
        master = cells[name][0]
        if master not in energies:
            fail(f"no --sram-liberty for {master}")
        for port, conditions in sorted(energies[master].items()):
            clock = activity.get(f"{name}.{port}_CLK")
            if clock is None:
                fail(f"no activity for {name}.{port}_CLK")
            rises = clock[0] / 2

            def probability(pin):
                pin_activity = activity.get(f"{name}.{pin}")
                if pin_activity is None:
                    fail(f"no activity for {name}.{pin}")
                return pin_activity[1]

            joint = sram_ports.get(f"{name}.{port}")
            if not joint:
                fail(f"{args.hold}: no enable counts of {name} port {port}")
            edges = sum(joint.values())
            independent = sum(condition_probability(terms, probability) * energy for terms, energy in conditions)

            def joint_probability(terms):
                found = 0
                for (pins, _), count in joint.items():
                    levels = dict(zip(("MEN", "WEN", "REN"), pins))
                    if all(levels[pin[2:]] == ("1" if high else "0") for pin, high in terms):
                        found += count
                return found / edges

            reads = sum(c for (pins, _), c in joint.items() if pins[0] == "1" and pins[2] == "1" and pins[1] == "0")
            writes = sum(c for (pins, _), c in joint.items() if pins[0] == "1" and pins[1] == "1")
            together = sum(joint_probability(terms) * energy for terms, energy in conditions)
            sram_table.add(f"{name} {port}", mw(instances[name][4]) if port == "A" else "",
                           f"{probability(port + '_MEN'):.4f}", f"{probability(port + '_WEN'):.4f}",
                           f"{probability(port + '_REN'):.4f}", f"{reads / edges:.4f}", f"{writes / edges:.4f}",
                           mw(independent * rises), mw(together * rises))
    sram_table.show(args.rst)

    count_table = Table("Accesses counted in the simulation", ["count", "value"])
    for key in sorted(counts):
        count_table.add(key, counts[key])
    count_table.show(args.rst)

    # ACCESSES AGAINST NEED
    def port_total(pattern, kind):
        total = 0
        for port, joint in sram_ports.items():
            if re.search(pattern, port):
                for (pins, _), count in joint.items():
                    if pins[0] == "1" and (pins[1] == "1" if kind == "write" else pins[1] == "0" and pins[2] == "1"):
                        total += count
        return total

    need_table = Table("SRAM accesses of the workload against those that the function needs",
                       ["SRAMs and access", "done", "needed", "per road done", "per road needed"])
    if top:
        rows = [("table reads", port_total(r"u_sram_table.*\.A$", "read"), counts.get("table reads")),
                ("table writes (configuration)", port_total(r"u_sram_table.*\.A$", "write"),
                 counts.get("table writes")),
                ("track FIFO writes, each half", port_total(r"u_sram_fifo_lo.*\.A$", "write"),
                 port_total(r"u_sram_fifo_lo.*\.A$", "write")),
                ("track FIFO reads, each half", port_total(r"u_sram_fifo_lo.*\.B$", "read"),
                 port_total(r"u_sram_fifo_lo.*\.A$", "write"))]
        roads = 0
    else:
        keys = ["roads started by the combiner", "port B reads by the combiner", "constant loads started",
                "combiner reads of the layer's previous address in the road"]
        if any(key not in counts for key in keys):
            fail(f"{args.hold}: the partition's access counts are incomplete")
        roads = counts["roads started by the combiner"]
        reads = port_total(r"u_sram_hit\d.*\.B$", "read")
        rows = [("hit port A writes", port_total(r"u_sram_hit\d.*\.A$", "write"),
                 port_total(r"u_sram_hit\d.*\.A$", "write")),
                ("hit port B reads", reads, reads - counts[keys[3]]),
                ("constant reads", port_total(r"u_sram_const.*\.A$", "read"), 12 * counts[keys[2]]),
                ("constant writes (configuration)", port_total(r"u_sram_const.*\.A$", "write"),
                 counts.get("constant writes"))]
    for label, done, needed in rows:
        need_table.add(label, done, needed, f"{done / roads:.2f}" if roads else "",
                       f"{needed / roads:.2f}" if roads else "")
    need_table.show(args.rst)
    say(f"Totals agree with report.json within {100 * TOLERANCE:.1f}%: power_mw {figures['power_mw']:.3f} mW"
          + (f", own share {own_mw:.3f} mW" if top else "") + ".")


if __name__ == "__main__":
    main()
