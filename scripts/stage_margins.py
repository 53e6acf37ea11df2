#!/usr/bin/env python3
import argparse
import filecmp
import re
import sys
from pathlib import Path

STAGES = ["synthesis", "place", "cts", "global_route"]
MARGIN_NAMES = {
    "synthesis": "SETUP_MARGIN_SYNTH",
    "place": "SETUP_MARGIN_PLACE",
    "cts": "SETUP_MARGIN_CTS",
    "global_route": "SETUP_MARGIN_GRT",
}
# Setup is judged at the slow corner and hold at the fast corner.
SIDES = {"max": ("setup", "slow"), "min": ("hold", "fast")}


class InputError(Exception):
    pass


def read_settings(path):
    if not path.exists():
        raise InputError(f"missing settings {path}")
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^([A-Z_]+)\s*:?=\s*(\S.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def margin(settings, name, path):
    if name not in settings:
        raise InputError(f"no {name} in {path}")
    try:
        return float(settings[name])
    except ValueError:
        raise InputError(f"{name} in {path} is not a number: {settings[name]}")


# Lines of the layout session: side, corner, slack in ns, endpoint pin.
def read_stage(path):
    if not path.exists():
        raise InputError(f"missing stage slacks {path}")
    slacks = {"max": {}, "min": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(None, 3)
        if len(fields) != 4 or fields[0] not in SIDES or fields[1] != SIDES[fields[0]][1]:
            raise InputError(f"unparsed line {number} in {path}: {line[:120]}")
        try:
            slack = float(fields[2])
        except ValueError:
            raise InputError(f"unparsed line {number} in {path}: {line[:120]}")
        side, pin = fields[0], fields[3]
        slacks[side][pin] = min(slack, slacks[side].get(pin, slack))
    for side, (check, corner) in SIDES.items():
        if not slacks[side]:
            raise InputError(f"no {check} endpoints at the {corner} corner in {path}")
    return slacks


# Sign-off writes its own copy of the DEF, in which the members of each group
# may stand in another order. Groups are compared as sets, the rest as text.
def layout_parts(path):
    text = path.read_text()
    match = re.search(r"^GROUPS \d+ ;\n(.*?)^END GROUPS\n", text, re.S | re.M)
    if not match:
        return text, {}
    groups = {}
    for entry in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]:
        words = entry.replace(";", " ").split()
        groups[words[0]] = frozenset(words[1:])
    return text[:match.start(1)] + text[match.end(1):], groups


def same_layout(copy, layout):
    if filecmp.cmp(copy, layout, shallow=False):
        return True
    return layout_parts(copy) == layout_parts(layout)


# The sign-off run's own facts for each mode and corner: one slack line per
# endpoint and path group, tab-separated as side, role, port flag, slack in ns,
# endpoint and startpoint. An endpoint takes its worst slack over the modes.
def read_signoff(folder, layout):
    timing = folder / "timing"
    if not timing.is_dir():
        raise InputError(f"no timing folder in the sign-off run {folder}")
    copy = folder / "layout" / layout.name
    if not copy.exists():
        raise InputError(f"the sign-off run {folder} holds no copy of {layout.name}")
    if not layout.exists() or not same_layout(copy, layout):
        raise InputError(f"the sign-off run {folder} timed another layout than {layout}")
    slacks = {"max": {}, "min": {}}
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir())
    if not modes:
        raise InputError(f"no mode in {timing}")
    for mode in modes:
        for side, (check, corner) in SIDES.items():
            folders = sorted(timing.glob(f"{mode}/{corner}_*"))
            if len(folders) != 1:
                raise InputError(f"{len(folders)} {corner} corner folders for mode {mode} in {timing}")
            facts = folders[0] / "sta.tsv"
            if not facts.exists():
                raise InputError(f"missing sign-off facts {facts}")
            count = 0
            for number, line in enumerate(facts.read_text().splitlines(), 1):
                if not line.startswith("slack\t"):
                    continue
                fields = line.split("\t")
                if len(fields) < 6 or fields[1] not in SIDES:
                    raise InputError(f"unparsed line {number} in {facts}: {line[:120]}")
                if fields[1] != side:
                    continue
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise InputError(f"unparsed line {number} in {facts}: {line[:120]}")
                pin = fields[5]
                slacks[side][pin] = min(slack, slacks[side].get(pin, slack))
                count += 1
            if count == 0:
                raise InputError(f"no {check} slack in {facts}")
    return slacks, modes


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


# CHECK
# Every endpoint whose slack at global routing, less that stage's margin, is
# positive must not fail at sign-off.
def check(args):
    failures = []
    lines = []
    try:
        settings = read_settings(args.settings)
        margins = {"max": margin(settings, "SETUP_MARGIN_GRT", args.settings),
                   "min": margin(settings, "HOLD_MARGIN", args.settings)}
        stage = read_stage(args.global_route)
        signoff, modes = read_signoff(args.signoff, args.layout)
    except InputError as error:
        print(f"FAIL {args.level}: {error}")
        return 1

    lines.append(f"level {args.level}")
    lines.append(f"sign-off slacks from {args.signoff} (modes {', '.join(modes)})")
    for side, (check_name, corner) in SIDES.items():
        kept = {pin: slack for pin, slack in stage[side].items() if slack - margins[side] > 0.0}
        compared = [pin for pin in stage[side] if pin in signoff[side]]
        judged = [pin for pin in kept if pin in signoff[side]]
        if not judged:
            failures.append(f"{check_name}: no endpoint positive with its margin at global routing is timed at sign-off")
            continue
        failing = sorted((signoff[side][pin], pin) for pin in judged if signoff[side][pin] < 0.0)
        unseen = sorted(pin for pin in signoff[side] if pin not in stage[side])
        if unseen:
            failures.append(f"{check_name}: {len(unseen)} endpoints timed at sign-off have no slack at global routing, "
                            f"the first {unseen[0]}")
        losses = [stage[side][pin] - signoff[side][pin] for pin in compared]
        worst_pin = min(judged, key=lambda pin: signoff[side][pin])
        largest = max(compared, key=lambda pin: stage[side][pin] - signoff[side][pin])
        lines.append(f"{check_name} {corner} margin {margins[side]:.3f} ns")
        lines.append(f"  endpoints at global routing {len(stage[side])}, at sign-off {len(signoff[side])}, in both {len(compared)}")
        lines.append(f"  positive with margin {len(kept)}, timed at sign-off {len(judged)}, failing at sign-off {len(failing)}")
        lines.append(f"  worst sign-off slack of those {signoff[side][worst_pin]:.4f} ns at {worst_pin}"
                     f" (global routing {stage[side][worst_pin]:.4f})")
        lines.append(f"  largest loss to sign-off {max(losses):.4f} ns at {largest}, 99.9th percentile {percentile(losses, 0.999):.4f} ns")
        lines.append(f"  endpoints failing at sign-off in all {sum(1 for slack in signoff[side].values() if slack < 0.0)}")
        for slack, pin in failing:
            failures.append(f"{check_name}: {pin} has {stage[side][pin]:.4f} ns at global routing "
                            f"(margin {margins[side]:.3f}) and fails at sign-off by {slack:.4f} ns")

    text = "\n".join(lines) + "\n"
    for failure in failures:
        text += f"FAIL {args.level} {failure}\n"
    text += f"stage margins {args.level}: {'FAIL' if failures else 'PASS'}\n"
    if args.report:
        args.report.write_text(text)
    print(text, end="")
    return 1 if failures else 0


# Endpoint slack that synthesis reports for its worst paths. Synthesis times
# with its margin on top of the uncertainty, so the margin is added back.
def read_synthesis(path, synthesis_margin):
    if not path.exists():
        raise InputError(f"missing synthesis paths {path}")
    slacks = {"max": {}, "min": {}}
    for line in path.read_text().splitlines():
        match = re.match(r"^Endpoint (\S+), slack (-?[\d.]+)$", line)
        if match:
            pin, slack = match.group(1), float(match.group(2)) + synthesis_margin
            slacks["max"][pin] = min(slack, slacks["max"].get(pin, slack))
    if not slacks["max"]:
        raise InputError(f"no endpoint slack in {path}")
    return slacks


# STAGE-TO-SIGN-OFF CHANGES
# For each stage, how far endpoint slack falls from that stage to sign-off:
# over every endpoint, and over the worst endpoints at that stage, which its
# repair leaves nearest the margin. The final stage has no margin, because
# nothing is repaired after global routing.
def changes(args):
    try:
        signoff, _ = read_signoff(args.signoff, args.layout)
        settings = read_settings(args.settings)
        stages = []
        if args.synthesis:
            stages.append(("synthesis", read_synthesis(args.synthesis, margin(settings, "SETUP_MARGIN_SYNTH", args.settings))))
        for path in args.stages:
            stages.append((path.stem, read_stage(path)))
        rows = []
        for name, stage in stages:
            for side, (check_name, corner) in SIDES.items():
                if not stage[side]:
                    continue
                compared = [pin for pin in stage[side] if pin in signoff[side]]
                if not compared:
                    raise InputError(f"no {check_name} endpoint of stage {name} is timed at sign-off")
                loss = {pin: stage[side][pin] - signoff[side][pin] for pin in compared}
                largest = max(compared, key=lambda pin: loss[pin])
                worst = sorted(compared, key=lambda pin: stage[side][pin])[:args.worst]
                worst_largest = max(worst, key=lambda pin: loss[pin])
                if name not in MARGIN_NAMES:
                    setting = "0"
                elif side == "min":
                    setting = settings.get("HOLD_MARGIN", "-")
                else:
                    setting = settings.get(MARGIN_NAMES[name], "-")
                rows.append([name, check_name, str(len(compared)), f"{stage[side][worst[0]]:.3f}",
                             f"{min(signoff[side][pin] for pin in compared):.3f}",
                             f"{loss[largest]:.3f}", largest, f"{loss[worst_largest]:.3f}", worst_largest,
                             f"{sum(loss[pin] for pin in worst) / len(worst):.3f}", setting])
    except InputError as error:
        print(f"FAIL {args.level}: {error}")
        return 1
    header = ["stage", "check", "endpoints", "worst_stage", "worst_signoff", "largest_loss", "at",
              f"largest_loss_worst{args.worst}", "at", f"mean_loss_worst{args.worst}", "margin"]
    text = f"# loss = stage slack - sign-off slack in ns; worst{args.worst} = the {args.worst} worst endpoints at the stage\n"
    text += "\t".join(header) + "\n" + "".join("\t".join(row) + "\n" for row in rows)
    if args.report:
        args.report.write_text(text)
    print(text, end="")
    return 0


# MARGIN TABLE
def table(args):
    rows = [["level", "synthesis", "place", "cts", "global_route", "detailed_route", "hold", "setup_uncertainty"]]
    try:
        for path in args.settings:
            settings = read_settings(path)
            row = [path.parent.name]
            for stage in STAGES:
                row.append(f"{margin(settings, MARGIN_NAMES[stage], path):.2f}")
            row.append("0.00")
            row.append(f"{margin(settings, 'HOLD_MARGIN', path):.2f}")
            row.append(f"{margin(settings, 'SETUP_UNCERTAINTY', path):.4f}")
            rows.append(row)
    except InputError as error:
        print(f"FAIL margin table: {error}")
        return 1
    text = "# setup margins beyond the setup uncertainty, in ns, from flow/<level>/config.mk\n"
    text += "".join("\t".join(row) + "\n" for row in rows)
    args.out.write_text(text)
    return 0


# CURRENT SIGN-OFF RUN
def current(args):
    copy = args.signoff / "layout" / args.layout.name
    if copy.exists() and args.layout.exists() and same_layout(copy, args.layout):
        return 0
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("check")
    run.add_argument("--level", required=True)
    run.add_argument("--settings", required=True, type=Path)
    run.add_argument("--global-route", required=True, type=Path)
    run.add_argument("--signoff", required=True, type=Path)
    run.add_argument("--layout", required=True, type=Path)
    run.add_argument("--report", type=Path)

    moves = commands.add_parser("changes")
    moves.add_argument("--level", required=True)
    moves.add_argument("--settings", required=True, type=Path)
    moves.add_argument("--signoff", required=True, type=Path)
    moves.add_argument("--layout", required=True, type=Path)
    moves.add_argument("--synthesis", type=Path)
    moves.add_argument("--worst", type=int, default=200)
    moves.add_argument("--report", type=Path)
    moves.add_argument("stages", nargs="+", type=Path)

    fresh = commands.add_parser("current")
    fresh.add_argument("--signoff", required=True, type=Path)
    fresh.add_argument("--layout", required=True, type=Path)

    margins = commands.add_parser("table")
    margins.add_argument("--out", required=True, type=Path)
    margins.add_argument("settings", nargs="+", type=Path)

    args = parser.parse_args()
    return {"check": check, "changes": changes, "current": current, "table": table}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
