#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path


class InputError(Exception):
    pass


# Signal pins of the abstract, in file order, with their direction.
def lef_pins(path):
    if not path.exists():
        raise InputError(f"missing LEF {path}")
    pins = []
    name = None
    direction = use = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            name, direction, use = words[1], None, "SIGNAL"
        elif name and words[0] == "DIRECTION":
            direction = words[1].rstrip(";")
        elif name and words[0] == "USE":
            use = words[1].rstrip(";")
        elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
            pins.append((name, direction, use))
            name = None
    if not pins:
        raise InputError(f"no pins in {path}")
    return pins


# For each pin of the cell: the timing types of its own arcs, and whether
# some other pin's arc names it as its related pin.
def liberty_arcs(path):
    if not path.exists():
        raise InputError(f"missing Liberty {path}")
    arcs = {}
    related = set()
    pin = None
    depth = 0
    pin_depth = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match:
            pin = match.group(1)
            pin_depth = depth
            arcs.setdefault(pin, set())
        match = re.match(r'\s*timing_type\s*:\s*"?(\w+)"?', line)
        if match and pin is not None:
            arcs[pin].add(match.group(1))
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if match:
            related.update(match.group(1).split())
        depth += line.count("{") - line.count("}")
        if depth < 0:
            raise InputError(f"unbalanced braces at line {number} of {path}")
        if pin is not None and depth <= pin_depth:
            pin = None
    if depth != 0:
        raise InputError(f"unbalanced braces in {path}")
    if not arcs:
        raise InputError(f"no pins in {path}")
    return arcs, related


def unread_inputs(config):
    if not config.exists():
        raise InputError(f"missing sign-off configuration {config}")
    with config.open("rb") as handle:
        settings = tomllib.load(handle)
    names = set()
    for entry in settings.get("allow", []):
        if entry.get("what") == "unread_input":
            names.update(entry.get("names", []))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--report", type=Path)
    parser.add_argument("views", nargs="+", help="corner=LIBERTY")
    args = parser.parse_args()

    try:
        pins = lef_pins(args.lef)
        unread = unread_inputs(args.config)
        views = []
        for entry in args.views:
            corner, _, path = entry.partition("=")
            views.append((corner, *liberty_arcs(Path(path))))
    except InputError as error:
        print(f"FAIL {args.level}: {error}")
        return 1

    failures = []
    lines = ["\t".join(["pin", "direction"] + [corner for corner, _, _ in views] + ["note"])]
    for name, direction, use in pins:
        if use in ("POWER", "GROUND"):
            lines.append("\t".join([name, use.lower()] + ["-" for _ in views] + ["supply"]))
            continue
        cells = []
        for corner, arcs, related in views:
            if name not in arcs:
                cells.append("absent")
                failures.append(f"{name} is not in the {corner} view")
            elif arcs[name]:
                cells.append(",".join(sorted(arcs[name])))
            elif name in related:
                cells.append("related")
            else:
                cells.append("none")
        note = ""
        if any(cell == "none" for cell in cells):
            if name in unread:
                note = "not read inside (unread_input)"
            else:
                failures.append(f"{name} ({direction.lower() if direction else 'no direction'}) has no arc in "
                                + ", ".join(corner for (corner, _, _), cell in zip(views, cells) if cell == "none"))
        lines.append("\t".join([name, (direction or "-").lower()] + cells + [note]))

    text = "\n".join(lines) + "\n"
    for failure in failures:
        text += f"FAIL {args.level} {failure}\n"
    signals = sum(1 for _, _, use in pins if use not in ("POWER", "GROUND"))
    text += f"view arcs {args.level}: {signals} signal pins, {len(failures)} faults\n"
    if args.report:
        args.report.write_text(text)
    print("\n".join(line for line in text.splitlines() if line.startswith(("FAIL", "view arcs"))))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
