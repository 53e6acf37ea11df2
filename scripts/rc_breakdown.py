#!/usr/bin/env python3

import argparse
import bisect
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def fail(message):
    sys.stderr.write(f"rc_breakdown.py: {message}\n")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ESTIMATES
# One line per long net: name, span, estimated wire capacitance (fF), then
# LAYER=LENGTH for the global route.
def read_estimates(path):
    nets = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) < 3:
            continue
        lengths = defaultdict(float)
        for item in fields[3:]:
            layer, value = item.split("=")
            lengths[layer] = float(value)
        nets[plain(fields[0])] = {"span": float(fields[1]), "estimate": float(fields[2]), "global": lengths}
    if not nets:
        fail(f"no nets in {path}")
    return nets


# Layer capacitance of the estimates, in fF per um.
def read_layer_capacitance(path):
    values = {}
    pattern = r"set_layer_rc -layer (\S+) -resistance \S+ -capacitance (\S+)"
    for layer, capacitance in re.findall(pattern, Path(path).read_text()):
        values[layer] = float(capacitance) * 1000.0
    if not values:
        fail(f"no layer values in {path}")
    return values


# DETAILED ROUTES
# Wire length per layer and via count of the chosen nets, and the straight
# segments of every net, keyed by layer, direction and track, for the search
# for neighbours.
def read_routes(path, wanted):
    routes = {}
    segments = defaultdict(list)
    steps = {}
    units = 1000.0
    in_nets = False
    name = None
    current = None
    statement = []

    def finish(tokens):
        if not tokens:
            return
        layer = tokens[0]
        points = []
        via = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("(", "RECT"):
                close = tokens.index(")", index)
                if token == "(":
                    points.append(tokens[index + 1:close][:2])
                index = close + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "TAPER":
                index += 1
            else:
                via = token
                index += 1
        previous = None
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if y == previous[1] and x != previous[0]:
                key = (layer, "Y", y)
                low, high = sorted((x, previous[0]))
            elif x == previous[0] and y != previous[1]:
                key = (layer, "X", x)
                low, high = sorted((y, previous[1]))
            else:
                previous = (x, y)
                continue
            segments[key].append((low, high, name))
            if current is not None:
                current["wire"][layer] += (high - low) / units
                current["segments"].append((key, low, high))
            previous = (x, y)
        if via and current is not None:
            current["vias"] += 1

    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("TRACKS"):
                fields = line.split()
                for layer in fields[fields.index("LAYER") + 1:-1]:
                    steps[(layer, fields[1])] = int(fields[fields.index("STEP") + 1])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = plain(stripped.split()[1])
                current = None
                if name in wanted:
                    current = {"wire": defaultdict(float), "vias": 0, "segments": []}
                    routes[name] = current
                statement = []
                continue
            for token in stripped.replace(";", " ; ").split():
                if token in ("NEW", ";") or (token == "+" and statement):
                    finish(statement)
                    statement = []
                    continue
                if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "+"):
                    statement = []
                    continue
                if statement or token in LAYERS:
                    statement.append(token)
    for key in segments:
        segments[key].sort()
    return routes, segments, steps, units


# Share of a net's length that has another net on the next track, on either
# side, counted per side.
def neighbour_share(route, segments, steps):
    covered = 0
    total = 0
    for (layer, axis, track), low, high in route["segments"]:
        step = steps.get((layer, axis))
        total += 2 * (high - low)
        if not step:
            continue
        for side in (track - step, track + step):
            others = segments.get((layer, axis, side), [])
            start = bisect.bisect_left(others, (low - 10 ** 7,))
            length = 0
            for other_low, other_high, _ in others[start:]:
                if other_low >= high:
                    break
                length += max(0, min(other_high, high) - max(other_low, low))
            covered += min(length, high - low)
    return covered / total if total else 0.0


# EXTRACTION
# Total and coupling capacitance of each chosen net, in fF.
def read_spef(path, wanted):
    names = {}
    caps = {}
    scale = 1000.0
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = None
                key, total = line.split()[1:3]
                name = names.get(key, key)
                current = None
                if name in wanted:
                    current = {"total": float(total) * scale, "coupling": 0.0}
                    caps[name] = current
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "map":
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = plain(fields[1])
            elif section == "cap" and current is not None:
                fields = line.split()
                if len(fields) == 4:
                    current["coupling"] += float(fields[3]) * scale
    return caps


def spread(values):
    logs = [math.log(v) for v in values if v > 0]
    mean = sum(logs) / len(logs)
    return math.sqrt(sum((v - mean) ** 2 for v in logs) / len(logs))


def inside(values, band=0.10):
    return 100.0 * sum(1 for v in values if abs(v - 1.0) <= band) / len(values)


def median(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 2]


# CALIBRATION
# Each net's estimate is shared out over its layers by the priced global
# route, and one factor per layer is fitted so that the relative error, which
# the figure counts, is least in the square. A plain least-squares fit of the
# capacitance itself would let the longest nets decide.
def refit(rows, layer_cap, calibration, path, basis):
    import numpy

    current = {layer: 1.0 for layer in SIGNAL_LAYERS}
    if calibration:
        for line in Path(calibration).read_text().splitlines()[1:]:
            fields = line.split("\t")
            if len(fields) >= 2:
                current[fields[0]] = float(fields[1])
    shares = []
    for row in rows:
        priced = [row["global"].get(layer, 0.0) * layer_cap[layer] for layer in SIGNAL_LAYERS]
        total = sum(priced)
        shares.append([row["estimate"] * value / total / row["extracted"] for value in priced])
    matrix = numpy.array(shares)
    scale = numpy.linalg.lstsq(matrix, numpy.ones(len(rows)), rcond=None)[0]
    fitted = list(matrix @ scale)
    print(f"refit: within 10% {inside(fitted):.1f}% of the fitted nets, median {median(fitted):.3f}")
    with open(path, "w") as out:
        out.write("layer\tcapacitance_factor\tbasis\n")
        for layer, value in zip(SIGNAL_LAYERS, scale):
            factor = current[layer] * value
            print(f"refit: {layer} {current[layer]:.3f} -> {factor:.3f}")
            out.write(f"{layer}\t{factor:.3f}\t{basis}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True, help="global-route estimates of the long nets")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="nominal extraction of the same routes")
    parser.add_argument("--rc", required=True, help="the technology set-up's rc.tcl")
    parser.add_argument("--gcell", type=float, default=7.2, help="GCell size in um")
    parser.add_argument("--table", help="per-net table to write")
    parser.add_argument("--calibration", help="calibration table in force, to refit")
    parser.add_argument("--refit", help="refitted calibration table to write")
    parser.add_argument("--basis", default="relative-error fit", help="basis column of the refitted table")
    args = parser.parse_args()

    estimates = read_estimates(args.nets)
    layer_cap = read_layer_capacitance(args.rc)
    routes, segments, steps, units = read_routes(args.def_file, set(estimates))
    caps = read_spef(args.spef, set(estimates))
    if not steps:
        fail(f"no track grid in {args.def_file}")

    # FACTORS PER NET
    # The ratio that the figure counts is the product of four factors: the
    # estimate against its own global route priced by layer, the global route's
    # length against the detailed route's, the layer mix of the two, and the
    # detailed route priced by layer against extraction, which holds the
    # neighbours and coupling.
    rows = []
    for name, net in estimates.items():
        if name not in routes or name not in caps or caps[name]["total"] <= 0:
            continue
        wire = routes[name]["wire"]
        global_length = sum(net["global"].values())
        detailed_length = sum(wire.values())
        if global_length <= 0 or detailed_length <= 0:
            continue
        global_priced = sum(length * layer_cap.get(layer, 0.0) for layer, length in net["global"].items())
        detailed_priced = sum(length * layer_cap.get(layer, 0.0) for layer, length in wire.items())
        extracted = caps[name]["total"]
        moved = sum(abs(net["global"].get(layer, 0.0) / global_length - wire.get(layer, 0.0) / detailed_length)
                    for layer in LAYERS) / 2
        rows.append({
            "name": name,
            "span": net["span"],
            "ratio": net["estimate"] / extracted,
            "model": net["estimate"] / global_priced,
            "length": global_length / detailed_length,
            "layer": (global_priced / global_length) / (detailed_priced / detailed_length),
            "unit": detailed_priced / extracted,
            "coupling": caps[name]["coupling"] / extracted,
            "neighbour": neighbour_share(routes[name], segments, steps),
            "moved": moved,
            "vias": routes[name]["vias"],
            "global": net["global"],
            "wire": wire,
            "estimate": net["estimate"],
            "extracted": extracted,
        })
    if not rows:
        fail("no net is in all three inputs")

    print(f"nets compared {len(rows)} of {len(estimates)}")
    print("factor                            median  spread (log)  within 10%")
    for key, label in (("ratio", "estimate / extracted"),
                       ("model", "estimate / priced global route"),
                       ("length", "global / detailed length"),
                       ("layer", "layer mix, global / detailed"),
                       ("unit", "priced detailed / extracted")):
        values = [row[key] for row in rows]
        print(f"{label:33s} {median(values):6.3f}  {spread(values):12.3f}  {inside(values):9.1f}%")

    # LAYERS
    print("layer      global um   detailed um   detailed / global")
    for layer in SIGNAL_LAYERS:
        total_global = sum(row["global"].get(layer, 0.0) for row in rows)
        total_detailed = sum(row["wire"].get(layer, 0.0) for row in rows)
        share = total_detailed / total_global if total_global else float("nan")
        print(f"{layer:9s} {total_global:11.0f} {total_detailed:13.0f} {share:12.3f}")
    moved = sum(1 for row in rows if row["moved"] > 0.25)
    print(f"nets with over a quarter of their length moved to other layers {moved} ({100.0 * moved / len(rows):.1f}%)")

    # SPAN IN GCELLS
    print("span (GCells)   nets  global / detailed length  spread  within 10%  figure within 10%")
    for low, high in ((13, 20), (20, 30), (30, 50), (50, 1000)):
        group = [row for row in rows if low <= row["span"] / args.gcell < high]
        if not group:
            continue
        lengths = [row["length"] for row in group]
        ratios = [row["ratio"] for row in group]
        print(f"{low:4d} to {high:4d}   {len(group):5d}  {median(lengths):24.3f}  {spread(lengths):6.3f}"
              f"  {inside(lengths):9.1f}%  {inside(ratios):16.1f}%")

    # NEIGHBOURS
    print("next track taken   nets  coupling share  priced detailed / extracted  within 10%")
    for low, high in ((0.0, 0.2), (0.2, 0.4), (0.4, 0.6), (0.6, 1.01)):
        group = [row for row in rows if low <= row["neighbour"] < high]
        if not group:
            continue
        units_group = [row["unit"] for row in group]
        print(f"{low:4.1f} to {high:4.1f}  {len(group):7d}  {median([row['coupling'] for row in group]):14.3f}"
              f"  {median(units_group):27.3f}  {inside(units_group):9.1f}%")

    # VIAS
    vias = [row["vias"] / (sum(row["wire"].values()) / 100.0) for row in rows]
    print(f"detailed vias per 100 um median {median(vias):.1f}")

    if args.refit:
        refit(rows, layer_cap, args.calibration, args.refit, args.basis)

    if args.table:
        with open(args.table, "w") as out:
            out.write("net\tspan\tratio\tmodel\tlength\tlayer\tunit\tcoupling\tneighbour\tmoved\tvias\t"
                      "estimate\textracted\t" + "\t".join(f"global_{layer}" for layer in SIGNAL_LAYERS) + "\t"
                      + "\t".join(f"detailed_{layer}" for layer in SIGNAL_LAYERS) + "\n")
            for row in rows:
                out.write(f"{row['name']}\t{row['span']:.1f}\t{row['ratio']:.4f}\t{row['model']:.4f}\t"
                          f"{row['length']:.4f}\t{row['layer']:.4f}\t{row['unit']:.4f}\t{row['coupling']:.4f}\t"
                          f"{row['neighbour']:.4f}\t{row['moved']:.3f}\t{row['vias']}\t{row['estimate']:.3f}\t"
                          f"{row['extracted']:.3f}\t"
                          + "\t".join(f"{row['global'].get(layer, 0.0):.1f}" for layer in SIGNAL_LAYERS) + "\t"
                          + "\t".join(f"{row['wire'].get(layer, 0.0):.1f}" for layer in SIGNAL_LAYERS) + "\n")


if __name__ == "__main__":
    main()
