#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
import tomllib
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# Cumulative ratio that each antenna rule compares with its limit
ANTENNA_RATIO = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
LISTED = 40


class Unreadable(Exception):
    pass


# REPORT DATABASE
# A marker inside a child cell is given in that cell's own coordinates, and
# the report names one placement of the cell. That placement takes it to the
# top, so a marker of a cell placed several times is shown at its first copy.
def apply(trans, x, y):
    found = re.match(r"([rm])(\d+) \*([\d.]+) (-?[\d.]+),(-?[\d.]+)", trans)
    if not found:
        raise Unreadable(f"unknown cell placement '{trans}'")
    kind, angle, scale, dx, dy = found.groups()
    if kind == "r":
        cos, sin = {0: (1, 0), 90: (0, 1), 180: (-1, 0), 270: (0, -1)}[int(angle)]
        x, y = x * cos - y * sin, x * sin + y * cos
    else:
        # mirror at the line of the given angle
        cos, sin = {0: (1, 0), 45: (0, 1), 90: (-1, 0), 135: (0, -1)}[int(angle)]
        x, y = x * cos + y * sin, x * sin - y * cos
    return float(scale) * x + float(dx), float(scale) * y + float(dy)


def cell_placements(root):
    placements = {}
    cells = root.find("cells")
    for cell in cells if cells is not None else []:
        reference = cell.find("references/ref")
        if reference is not None:
            placements[cell.findtext("name")] = (reference.findtext("parent"), reference.findtext("trans"))
    return placements


def to_top(cell, x, y, placements):
    seen = set()
    while cell in placements and cell not in seen:
        seen.add(cell)
        cell, trans = placements[cell]
        x, y = apply(trans, x, y)
    return x, y


def read_markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"{path}: {error}")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        raise Unreadable(f"{path}: not a report database")
    rules = [node.findtext("name", "").strip("'") for node in root.find("categories").iter("category")]
    placements = cell_placements(root)
    markers = []
    for item in root.find("items"):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        points = []
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
                continue
            shape = re.match(r"(polygon|box|edge|edge-pair|path): (.*)", text)
            if shape:
                points += [to_top(cell, float(x), float(y), placements)
                           for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", shape.group(2))]
        if not points:
            raise Unreadable(f"{path}: a {rule} marker has no shape")
        markers.append({"rule": rule, "cell": cell if cell in placements else None, "points": points, "values": values})
    return rules, markers


def marker_ratio(marker):
    values = marker["values"]
    if "ratio" in values:
        return values["ratio"]
    layer = marker["rule"].partition("_")[2]
    return values.get(ANTENNA_RATIO.get(layer, ""))


# A net's gates carry the same ratios, so markers of one rule with equal
# values are taken as one net. A net that breaks several cumulative rules has
# the same gates in each, and is listed once.
def group_markers(markers):
    by_rule = {}
    for marker in markers:
        key = (marker["rule"], tuple(sorted(marker["values"].items())))
        if not marker["values"]:
            key += (tuple(marker["points"]),)
        by_rule.setdefault(key, []).append(marker)
    groups = {}
    for (rule, *_), members in by_rule.items():
        shapes = frozenset(tuple(member["points"]) for member in members)
        group = groups.setdefault(shapes, {"rules": {}, "shapes": len(members), "cell": members[0]["cell"]})
        group["rules"][rule] = marker_ratio(members[0])
    result = []
    for shapes, group in groups.items():
        points = [point for shape in shapes for point in shape]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        ratios = [ratio for ratio in group["rules"].values() if ratio is not None]
        result.append({
            "rules": group["rules"],
            "shapes": group["shapes"],
            "ratio": max(ratios) if ratios else None,
            "box": (min(xs), min(ys), max(xs), max(ys)),
            "centres": sorted(centre(list(shape)) for shape in shapes),
            "cell": group["cell"],
        })
    return result


def centre(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


# LEF AND DEF
def read_lef(paths, masters):
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "inputs": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
                masters[name]["inputs"][pin] = []
            elif words[0] == "RECT" and pin in masters[name]["inputs"]:
                masters[name]["inputs"][pin].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    pins = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        head = statement.split("+")[0]
        found = re.match(r"\s*-\s+(\S+)", head)
        if not found:
            continue
        net = found.group(1).replace("\\", "")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pins[(instance.replace("\\", ""), pin)] = net
    return components, pins


def placed_size(master, orient):
    width, height = master["size"]
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def to_local(x, y, origin_x, origin_y, width, height, orient):
    local_x = x - origin_x
    local_y = y - origin_y
    if orient in ("FN", "S"):
        local_x = width - local_x
    if orient in ("FS", "S"):
        local_y = height - local_y
    return local_x, local_y


class Placement:
    def __init__(self, def_path, masters, blocks, prefix=""):
        self.masters = masters
        self.prefix = prefix
        self.components, self.pins = read_def(def_path)
        self.blocks = {}
        self.bins = {}
        for name, (master_name, x, y, orient) in self.components.items():
            master = masters.get(master_name)
            if master is None:
                continue
            width, height = placed_size(master, orient)
            if master_name in blocks:
                self.blocks[name] = Placement(blocks[master_name], masters, {}, f"{prefix}{name}/")
            for column in range(int(x // 20), int((x + width) // 20) + 1):
                self.bins.setdefault(column, []).append((name, x, y, width, height))

    def instance_at(self, x, y):
        found = None
        for name, left, bottom, width, height in self.bins.get(int(x // 20), []):
            if left <= x <= left + width and bottom <= y <= bottom + height:
                if found is None or width * height < found[3] * found[4]:
                    found = (name, left, bottom, width, height)
        return found

    # Input nets of the cell under a point, each with its pin's distance
    def candidates(self, x, y):
        found = self.instance_at(x, y)
        if found is None:
            return "-", {}
        name, left, bottom, width, height = found
        master_name, origin_x, origin_y, orient = self.components[name]
        local_x, local_y = to_local(x, y, origin_x, origin_y, width, height, orient)
        if name in self.blocks:
            return self.blocks[name].candidates(local_x, local_y)
        nets = {}
        for pin, rects in self.masters[master_name]["inputs"].items():
            net = self.pins.get((name, pin))
            if net is None:
                continue
            distance = min((max(x1 - local_x, 0, local_x - x2) + max(y1 - local_y, 0, local_y - y2)
                            for x1, y1, x2, y2 in rects), default=1e3)
            nets[self.prefix + net] = min(distance, nets.get(self.prefix + net, 1e3))
        return f"{self.prefix}{name} ({master_name})", nets

    # A net is an input of every cell that holds one of its gates. Where that
    # leaves several, as for the two gates of one input, the pins nearest to
    # the gates decide, and the net is marked so.
    def locate(self, centres):
        found = [self.candidates(x, y) for x, y in centres]
        instance = found[0][0]
        common = set.intersection(*(set(nets) for _, nets in found))
        pool = common or set().union(*(nets for _, nets in found))
        if not pool:
            return instance, "-"
        net = min(pool, key=lambda net: (sum(nets.get(net, 1e3) for _, nets in found), net))
        return instance, net if len(common) == 1 else f"{net} (nearest pin)"


# ALLOWED MARKERS
def read_allowed(path, deck, level):
    if path is None:
        return []
    try:
        entries = tomllib.loads(Path(path).read_text()).get("marker", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    chosen = []
    for entry in entries:
        if not entry.get("reason") or not entry.get("rule"):
            raise Unreadable(f"{path}: an entry without a rule or a reason")
        if "net" not in entry and "box" not in entry:
            raise Unreadable(f"{path}: the entry for {entry['rule']} names no net and no box")
        if entry.get("deck", deck) == deck and entry.get("level", level) == level:
            chosen.append(entry)
    return chosen


def allowance(group, rule, ratio, entries):
    for entry in entries:
        if not fnmatch.fnmatchcase(rule, entry["rule"]):
            continue
        if "net" in entry and not fnmatch.fnmatchcase(group["net"].split(" ")[0], entry["net"]):
            continue
        if "box" in entry:
            x1, y1, x2, y2 = entry["box"]
            gx1, gy1, gx2, gy2 = group["box"]
            if not (x1 <= gx1 and gx2 <= x2 and y1 <= gy1 and gy2 <= y2):
                continue
        if "max_ratio" in entry and (ratio is None or ratio > entry["max_ratio"]):
            continue
        return entry
    return None


def rule_order(rule):
    kind, _, layer = rule.partition("_")
    return (kind, list(ANTENNA_RATIO).index(layer) if layer in ANTENNA_RATIO else -1, rule)


def rule_span(rules):
    names = sorted(rules, key=rule_order)
    return names[0] if len(names) == 1 else f"{names[0]} to {names[-1]} ({len(names)} rules)"


# The kit's limit of a ratio rule; a marker of any other rule breaks it
def rule_limit(rule, limits):
    key = "Ant_" + rule.partition("_")[0].partition(".")[2]
    return limits.get(key) if rule.startswith("Ant.") else None


def read_limits(path):
    if path is None:
        return {}
    try:
        return json.loads(Path(path).read_text())["drc_rules"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"{path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, nargs="+")
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--finished", required=True, help="a line that the run prints once it has finished")
    parser.add_argument("--limits", help="the kit's rule values, for a run at lowered limits")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--block", nargs="*", default=[], help="MASTER=DEF of a hardened block")
    parser.add_argument("--allowed")
    parser.add_argument("--table", type=Path)
    args = parser.parse_args()
    title = f"{args.deck} {args.level}"

    # RUN FINISHED
    log = args.log.read_text(errors="replace") if args.log.exists() else ""
    if not re.search(args.finished, log, re.M):
        print(f"FAIL {title}: the run did not finish ('{args.finished}' not in {args.log})")
        return 1

    # MARKERS
    try:
        markers = []
        rule_count = 0
        for path in args.report:
            rules, found = read_markers(path)
            rule_count += len(rules)
            markers += found
        entries = read_allowed(args.allowed, args.deck, args.level)
        limits = read_limits(args.limits)
    except Unreadable as error:
        print(f"FAIL {title}: {error}")
        return 1
    if rule_count == 0:
        print(f"FAIL {title}: the report names no rule")
        return 1
    groups = group_markers(markers)

    # NETS AND INSTANCES
    placement = None
    if args.def_path:
        masters = {}
        read_lef(args.lef, masters)
        blocks = dict(entry.split("=", 1) for entry in args.block)
        placement = Placement(args.def_path, masters, blocks)

    # OVER THE LIMIT OR ALLOWED
    # A run at lowered limits also reports nets below the kit's limits, which
    # are listed for their ratio and never fail.
    for group in groups:
        group["centre"] = group["centres"][0]
        group["instance"], group["net"] = placement.locate(group["centres"]) if placement else ("-", "-")
        group["limits"] = {rule: rule_limit(rule, limits) if limits else None for rule in group["rules"]}
        group["over"] = [rule for rule, ratio in group["rules"].items()
                         if ratio is None or group["limits"][rule] is None or ratio >= group["limits"][rule]]
        group["allowed"] = {rule: allowance(group, rule, group["rules"][rule], entries) for rule in group["over"]}
        reasons = {entry["reason"] for entry in group["allowed"].values() if entry}
        if not group["over"]:
            group["verdict"] = "BELOW"
        elif all(group["allowed"].values()):
            group["verdict"] = f"ALLOWED ({'; '.join(sorted(reasons))})"
        else:
            group["verdict"] = "FAIL"
        worst = max(group["rules"], key=lambda rule: (group["rules"][rule] or 0) / (group["limits"][rule] or 1))
        group["worst"] = (group["rules"][worst], group["limits"][worst])

    # SUMMARY BY RULE
    print(f"{title}: {len(markers)} markers on {len(groups)} nets or places, {rule_count} rules in the report")
    by_rule = {}
    for group in groups:
        for rule in group["rules"]:
            by_rule.setdefault(rule, []).append(group)
    for rule in sorted(by_rule, key=rule_order):
        members = by_rule[rule]
        ratios = [group["rules"][rule] for group in members if group["rules"][rule] is not None]
        limit = members[0]["limits"][rule]
        worst = f", worst ratio {max(ratios):.1f}" if ratios else ""
        worst += f" against {limit:g}" if worst and limit else ""
        over = sum(1 for group in members if rule in group["over"])
        allowed = sum(1 for group in members if group["allowed"].get(rule))
        print(f"RULE {rule}: {len(members)} nets or places{worst}, {over} at or over the limit, {allowed} allowed")

    # NETS AND PLACES, WORST FIRST
    def order(group):
        ratio, limit = group["worst"]
        return (group["verdict"][0] != "F", group["verdict"][0] != "A", -(ratio or 0) / (limit or 1))

    groups.sort(key=order)
    for group in groups[:LISTED]:
        x, y = group["centre"]
        ratio, limit = group["worst"]
        figure = f" ratio {ratio:.1f}" if ratio is not None else ""
        figure += f" against {limit:g}" if figure and limit else ""
        cell = f" in cell {group['cell']} at its first placement" if group["cell"] else ""
        print(f"{group['verdict']} {rule_span(group['rules'])}{figure} at ({x:.2f}, {y:.2f}){cell} "
              f"net {group['net']} instance {group['instance']}")
    if len(groups) > LISTED:
        print(f"... {len(groups) - LISTED} more in {args.table or 'the report'}")
    if args.table:
        with args.table.open("w") as table:
            table.write("verdict\trules\tratio\tlimit\tx\ty\tcell\tshapes\tnet\tinstance\n")
            for group in groups:
                x, y = group["centre"]
                ratio, limit = group["worst"]
                ratio = "" if ratio is None else f"{ratio:.2f}"
                limit = "" if limit is None else f"{limit:g}"
                table.write(f"{group['verdict']}\t{','.join(sorted(group['rules'], key=rule_order))}\t{ratio}\t{limit}"
                            f"\t{x:.3f}\t{y:.3f}\t{group['cell'] or ''}\t{group['shapes']}\t{group['net']}\t{group['instance']}\n")

    # VERDICT
    failed = [group for group in groups if group["verdict"] == "FAIL"]
    allowed = [group for group in groups if group["verdict"].startswith("ALLOWED")]
    if failed:
        print(f"FAIL {title}: {len(failed)} nets or places at or over the limit and not allowed")
        return 1
    if allowed:
        print(f"ALLOWED {title}: every one of {len(allowed)} nets or places at or over the limit is allowed by {args.allowed}")
        return 0
    if not groups:
        print(f"PASS {title}: no markers")
    else:
        print(f"PASS {title}: no marker at or over the limit, {len(groups)} nets or places below it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
