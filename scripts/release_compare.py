#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ["wedge", "spitfire"]
POWER = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
         "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
SLACKS = [f"{kind}_slack_{mode}_{corner}_ns" for kind in ("setup", "hold") for mode in ("func", "shift")
          for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")]
SIZES = ["synth_cells", "placed_cells", "cell_area_um2", "wire_length_um"]
CLOCK_BUFFER = re.compile(r"^\\?(clkbuf_|clkload|clock_tap_)")


def fail(text):
    sys.exit(f"release_compare: {text}")


def read_text(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path.read_text()


def figures(build, level):
    report = json.loads(read_text(build / "signoff" / level / "report.json"))
    verdict = report.get("verdict")
    if verdict is None:
        fail(f"{build}/signoff/{level}/report.json has no verdict")
    found = dict(report["figures"])
    found["verdict"] = verdict
    return found


# NETLIST COUNTS
# Clock gates by cell, clock-tree buffers by the names that the tree builder
# gives them.
def netlist_counts(build, level):
    gates = buffers = 0
    for line in read_text(build / level / "final.v").splitlines():
        match = re.match(r"\s*(sg13g2_\w+)\s+(\S+)\s*\(", line)
        if not match:
            continue
        cell, name = match.groups()
        if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
            gates += 1
        elif CLOCK_BUFFER.match(name):
            buffers += 1
    return {"clock_gates": gates, "clock_tree_buffers": buffers}


# GLOBAL-ROUTE OVERFLOW
def overflow(build, level):
    counts = []
    for name in ("route_congestion.rpt", "route_congestion_repaired.rpt"):
        path = build / level / "reports" / name
        tracks = 0
        if path.exists():
            text = path.read_text()
            tracks = sum(int(n) for n in re.findall(r"congestion:(\d+)", text))
            if tracks == 0:
                fail(f"{path} holds no overflow that could be read")
        counts.append(str(tracks))
    return {"overflow_tracks": " / ".join(counts)}


# OWN CHECKS
def targets(build):
    text = read_text(build / "check_targets.log")
    found = {}
    match = re.search(r"rc_correlation_nets: wedge ([\d.]+)% of \d+, spitfire ([\d.]+)%", text)
    if not match:
        fail("check_targets.log has no net correlation line")
    found["wedge", "rc_nets_pct"], found["spitfire", "rc_nets_pct"] = match.groups()
    match = re.search(r"rc_correlation_endpoints: wedge .*?largest change ([+-][\d.]+) ns, spitfire .*?largest change "
                      r"([+-][\d.]+) ns", text)
    if not match:
        fail("check_targets.log has no endpoint correlation line")
    found["wedge", "rc_endpoints_ns"], found["spitfire", "rc_endpoints_ns"] = match.groups()
    match = re.search(r"ir_drop_split: VDD ([\d.]+) \+ ([\d.]+) = ([\d.]+)%, VSS ([\d.]+) \+ ([\d.]+) = ([\d.]+)%", text)
    if not match:
        fail("check_targets.log has no IR-drop line")
    vdd_wedge, vdd_top, vdd, vss_wedge, vss_top, vss = match.groups()
    found["wedge", "ir_drop_pct"] = f"{vdd_wedge} / {vss_wedge}"
    found["spitfire", "ir_drop_pct"] = f"{vdd_top} / {vss_top}"
    found["both", "ir_drop_pct"] = f"{vdd} / {vss}"
    return found


def margins(build):
    text = read_text(build / "check_stage_margins.log")
    found = {}
    for level in LEVELS:
        part = re.search(rf"^level {level}$(.*?)^stage margins {level}: (\w+)", text, re.M | re.S)
        if not part:
            fail(f"check_stage_margins.log has no block for {level}")
        body, verdict = part.groups()
        for kind in ("setup", "hold"):
            match = re.search(rf"^{kind} \w+ margin ([\d.]+) ns.*?largest loss to sign-off (-?[\d.]+) ns", body,
                              re.M | re.S)
            if not match:
                fail(f"check_stage_margins.log has no {kind} loss for {level}")
            found[level, f"{kind}_loss_ns"] = f"{match.group(2)} (margin {match.group(1)})"
        found[level, "stage_margins"] = verdict
    return found


# BREAKDOWN TABLES
# The first column and the mW column of a table that make power-breakdown
# printed, by the title line above it.
def breakdown_rows(path, title):
    lines = read_text(path).splitlines()
    for start, line in enumerate(lines):
        if line.startswith(title):
            break
    else:
        fail(f"{path} has no table '{title}'")
    rules = [i for i in range(start, min(start + 60, len(lines))) if re.match(r"^=+( +=+)+$", lines[i])]
    if len(rules) < 3:
        fail(f"{path}: table '{title}' could not be read")
    rows = {}
    for line in lines[rules[1] + 1:rules[2]]:
        words = re.split(r"\s{2,}", line.strip())
        if len(words) < 2:
            fail(f"{path}: unparsed line in '{title}': {line}")
        value = words[2] if title.startswith("Power by cell class") else words[1]
        rows[words[0].strip("`")] = float(value)
    return rows


def joined(before, after):
    names = list(after) + [name for name in before if name not in after]
    return [(name, before.get(name, "-"), after.get(name, "-")) for name in names]


def cell(value):
    if isinstance(value, float):
        return f"{value:.3f}" if abs(value) < 1000 else f"{value:,.0f}"
    if isinstance(value, int):
        return f"{value:,}"
    return str(value)


def table(title, rows):
    print(f"**{title}**\n")
    width = max(len(row[0]) for row in rows + [("figure",)])
    widths = [width] + [max(len(cell(row[i])) for row in rows) for i in (1, 2)]
    widths[1] = max(widths[1], len("before"))
    widths[2] = max(widths[2], len("after"))
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(("figure", "before", "after"), widths)))
    print(rule)
    for name, before, after in rows:
        print("  ".join([name.ljust(widths[0]), cell(before).rjust(widths[1]), cell(after).rjust(widths[2])]))
    print(rule + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, type=Path)
    parser.add_argument("--after", required=True, type=Path)
    parser.add_argument("--breakdown", nargs=2, type=Path, action="append", default=[],
                        metavar=("BEFORE", "AFTER"), help="breakdown.rst of make power-breakdown, one pair a level")
    args = parser.parse_args()

    builds = (args.before, args.after)
    own = [targets(b) for b in builds]
    stage = [margins(b) for b in builds]
    print(f".. Generated by scripts/release_compare.py --before {args.before} --after {args.after}\n")
    for level in LEVELS:
        found = [figures(b, level) for b in builds]
        for one, build in zip(found, builds):
            one.update(netlist_counts(build, level))
            one.update(overflow(build, level))
        if level == "spitfire":
            for one in found:
                one["own_power_mw"] = one["internal_power_mw"] + one["switching_power_mw"] + one["leakage_power_mw"]
        rows = [("verdict", found[0]["verdict"], found[1]["verdict"])]
        names = POWER + (["own_power_mw"] if level == "spitfire" else []) + SLACKS + SIZES
        names += ["clock_gates", "clock_tree_buffers", "overflow_tracks"]
        for name in names:
            if name not in found[0] or name not in found[1]:
                fail(f"{level}: figure {name} missing in one of the runs")
            rows.append((name, found[0][name], found[1][name]))
        for name in ("ir_drop_pct", "rc_nets_pct", "rc_endpoints_ns"):
            rows.append((name, own[0][level, name], own[1][level, name]))
        for name in ("setup_loss_ns", "hold_loss_ns", "stage_margins"):
            rows.append((name, stage[0][level, name], stage[1][level, name]))
        table(level, rows)
    table("both levels", [("ir_drop_pct (VDD / VSS)", own[0]["both", "ir_drop_pct"], own[1]["both", "ir_drop_pct"])])
    for before, after in args.breakdown:
        level = "partition" if "partition" in read_text(after) else "top"
        for title in ("Power by cell class", "Power by unit"):
            table(f"{title}, {level} (mW)", joined(breakdown_rows(before, title), breakdown_rows(after, title)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
