#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_breakdown as power  # noqa: E402


def fail(text):
    sys.exit(f"FAIL register_hold: {text}")


power.fail = fail
power.area.fail = fail

# RTL signals sampled at every core clock edge, by level: the port B reads of
# the combiner and the road reader, and the constant loader's loads.
SAMPLES = {
    "partition": ["u_combiner.read_enable", "u_combiner.read_address", "u_combiner.load", "u_combiner.issue",
                  "u_road_reader.read_enable", "u_road_reader.read_grant", "u_road_reader.early_read",
                  "u_const_loader.start_load", "u_const_loader.grant", "u_const_loader.memory_write"],
    "top": ["u_beam_correct.table_read", "u_beam_correct.table_write"],
}
LAYERS = 5


# VCD HEADER
class Signal:
    def __init__(self, code, width, bits):
        self.code = code
        self.width = width
        self.msb, self.lsb = bits

    def position(self, bit):
        if not min(self.msb, self.lsb) <= bit <= max(self.msb, self.lsb):
            return None
        return self.msb - bit if self.msb >= self.lsb else bit - self.msb


def read_header(stream, path):
    signals = {}
    scope = []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            if words[-1] != "$end" or len(words) < 6:
                fail(f"{path}: unparsed declaration {line.strip()[:100]!r}")
            width = int(words[2])
            bits = (width - 1, 0)
            if len(words) == 7:
                match = re.fullmatch(r"\[(\d+):(\d+)\]", words[5])
                if not match:
                    fail(f"{path}: unparsed range in {line.strip()[:100]!r}")
                bits = (int(match.group(1)), int(match.group(2)))
            elif len(words) == 6 and width > 1:
                match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", words[4])
                if match:
                    words[4] = match.group(1)
                    bits = (int(match.group(2)), int(match.group(3)))
            signals[".".join(scope + [words[4]])] = Signal(words[3], width, bits)
        elif words[0] == "$enddefinitions":
            return signals
    fail(f"{path}: no end of definitions")


def find_bit(signals, name):
    # A flop is named after its RTL register and bit, with the mapped cell's suffix after '$'.
    name = name.split("$")[0]
    if name in signals and signals[name].width == 1:
        return signals[name], 0
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match and match.group(1) in signals:
        signal = signals[match.group(1)]
        position = signal.position(int(match.group(2)))
        if position is not None:
            return signal, position
    return None


def normalize(value, width):
    if len(value) >= width:
        return value[-width:]
    pad = value[0] if value[0] in "xz" else "0"
    return pad * (width - len(value)) + value


def main():
    parser = argparse.ArgumentParser(description="Clocked cycles and held values of every flop, from a workload's VCD.")
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="hierarchical name of the level's instance in the bench")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition-lef", nargs="*", default=[])
    parser.add_argument("--layout", required=True, help="routed DEF of the level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = power.read_views(args.liberty, args.lef, args.partition_lef)
    layout, cells = power.read_layout(args.layout, masters)
    tree = power.ClockTree(layout, cells, masters)
    flops = sorted(name for name, (m, _) in cells.items() if power.is_flop(masters[m]))
    srams = sorted(name for name, (m, _) in cells.items() if masters[m].macro and not masters[m].partition)

    if not Path(args.vcd).is_file():
        fail(f"missing file {args.vcd}")
    stream = open(args.vcd)
    signals = read_header(stream, args.vcd)
    scope = args.scope

    def signal(name):
        found = signals.get(f"{scope}.{name}")
        if found is None:
            fail(f"{args.vcd}: no signal {scope}.{name}")
        return found

    # WATCHED SIGNALS
    # Each clock source is the GCLK output of a gate or a port of the level.
    sources = sorted(set(tree.source[name] for name in flops))
    clock_code = {}
    for source in sources:
        clock_code[source] = signal(source[5:] if source.startswith("port ") else f"{source}.GCLK").code
    core = signal("core_clk").code
    unmapped = []
    bits = defaultdict(list)
    for name in flops:
        found = find_bit(signals, f"{scope}.{name}")
        if found is None:
            unmapped.append(name)
            continue
        bits[found[0].code].append((found[1], name, clock_code[tree.source[name]]))
    if unmapped:
        fail(f"{len(unmapped)} flops have no RTL register in {args.vcd} (first {unmapped[:3]})")
    widths = {found.code: found.width for found in signals.values()}
    ports = []
    for name in srams:
        for port in "AB":
            if port == "B" and f"{scope}.{name}.B_CLK" not in signals:
                continue
            codes = [signal(f"{name}.{port}_{pin}").code for pin in ("CLK", "MEN", "WEN", "REN")]
            ports.append((f"{name}.{port}", codes))
    samples = {name: signal(name) for name in SAMPLES[args.level]}
    watched = set(bits) | set(clock_code.values()) | {core} | {c for _, codes in ports for c in codes}
    watched |= {found.code for found in samples.values()}

    # VALUE CHANGES
    value = {code: "x" * widths[code] for code in watched}
    edges = defaultdict(int)
    changed = defaultdict(int)
    combinations = defaultdict(int)
    counts = defaultdict(int)
    last_address = [None] * LAYERS
    pending = {}

    def settle():
        rising = {code for code, new in pending.items() if code in clock_sources and value[code] == "0" and new == "1"}
        for code in rising:
            edges[code] += 1
        for port, (clock, men, wen, ren) in ports:
            if clock in rising:
                combinations[(port, value[men] + value[wen] + value[ren])] += 1
        if core in rising:
            sample(lambda name: value[samples[name].code])
        for code, new in pending.items():
            if code in bits:
                old = value[code]
                for position, name, clock in bits[code]:
                    if clock in rising and old[position] != new[position]:
                        changed[name] += 1
            value[code] = new

    def sample(read):
        counts["cycles"] += 1
        if args.level == "top":
            counts["table reads"] += read("u_beam_correct.table_read") == "1"
            counts["table writes"] += read("u_beam_correct.table_write") == "1"
            return
        if read("u_combiner.load") == "1":
            counts["roads started by the combiner"] += 1
            last_address[:] = [None] * LAYERS
        counts["combinations issued"] += read("u_combiner.issue") == "1"
        enables = read("u_combiner.read_enable")
        addresses = read("u_combiner.read_address")
        combiner = False
        for layer in range(LAYERS):
            if enables[LAYERS - 1 - layer] != "1":
                continue
            combiner = True
            address = addresses[(LAYERS - 1 - layer) * 9:(LAYERS - layer) * 9]
            counts["port B reads by the combiner"] += 1
            if address == last_address[layer]:
                counts["combiner reads of the layer's previous address in the road"] += 1
            last_address[layer] = address
        if not combiner and read("u_road_reader.read_grant") == "1":
            reads = read("u_road_reader.read_enable").count("1")
            counts["port B reads by the road reader"] += reads
            if read("u_road_reader.early_read") == "1":
                counts["road reader's early slot-0 reads"] += reads
        counts["constant loads started"] += read("u_const_loader.start_load") == "1"
        counts["constant grants"] += read("u_const_loader.grant") == "1"
        counts["constant writes"] += read("u_const_loader.memory_write") == "1"

    clock_sources = set(clock_code.values()) | {core} | {codes[0] for _, codes in ports}
    time_seen = False
    for line in stream:
        head = line[0] if line else ""
        if head == "#":
            settle()
            pending = {}
            time_seen = True
        elif head in "01xzXZ":
            code = line[1:].rstrip("\n")
            if code in watched:
                pending[code] = head.lower()
        elif head in "bB":
            vector, code = line[1:].split()
            if code in watched:
                pending[code] = normalize(vector.lower(), widths[code])
        elif head in "rR$\n ":
            continue
        else:
            fail(f"{args.vcd}: unparsed line {line.strip()[:80]!r}")
    settle()
    if not time_seen or not counts["cycles"]:
        fail(f"{args.vcd}: no clock edge of core_clk")

    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/register_hold.py from {args.vcd} and {args.layout}\n")
        out.write("# flop, clock source, rising edges of its own clock, edges at which its value held\n")
        for code, positions in bits.items():
            for _, name, clock in positions:
                out.write(f"flop\t{name}\t{tree.source[name]}\t{edges[clock]}\t{edges[clock] - changed[name]}\n")
        for source in sources:
            out.write(f"clock\t{source}\t{edges[clock_code[source]]}\n")
        for (port, pins), count in sorted(combinations.items()):
            out.write(f"sram\t{port}\t{pins}\tMEN WEN REN\t{count}\n")
        for key, count in sorted(counts.items()):
            out.write(f"count\t{key}\t{count}\n")
    print(f"register_hold: {len(flops)} flops, {len(sources)} clock sources, {counts['cycles']} core cycles")


if __name__ == "__main__":
    main()
