#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?"
SLACK_LINE = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$", re.M)
LEVEL_LINE = re.compile(rf"^(\S+) (setup|hold) endpoints (\d+) worst ({NUMBER}|none) tns ({NUMBER}) failing (\d+)$")
CLOCK_LINE = re.compile(rf"^(\S+)\s+(\S+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$")
BOUNDARY_REPORTS = ["setup_into_partitions", "setup_from_partitions", "hold_into_partitions", "hold_from_partitions"]


class Session:
    def __init__(self, folder, top):
        self.folder = folder
        self.name = folder.name
        self.top = top
        self.partitions = []
        self.failures = []
        self.levels = {}
        self.clocks = {}
        self.boundary = {}
        self.seconds = None
        self.unconstrained = None
        self.unannotated = None

    def fail(self, text):
        self.failures.append(f"{self.name} {text}")

    def read(self, name):
        path = self.folder / name
        if not path.is_file():
            self.fail(f"missing report {name}")
            return None
        return path.read_text()


def worst_slack(text):
    values = [float(value) for value, _ in SLACK_LINE.findall(text)]
    return min(values) if values else None


def check_session(session):
    # SESSION END
    status = session.read("status")
    if status is None:
        return
    if status.strip() != "0":
        session.fail(f"session ended with exit code {status.strip() or 'unknown'} (see session.log)")
        return

    # ENDPOINT SLACK
    text = session.read("timing.txt")
    if text is None:
        return
    for line in text.splitlines():
        match = LEVEL_LINE.match(line)
        if match:
            level, side, count, worst, tns, failing = match.groups()
            session.levels[(level, side)] = (int(count), None if worst == "none" else float(worst),
                                             float(tns), int(failing))
        elif re.match(rf"^seconds {NUMBER}$", line):
            session.seconds = float(line.split()[1])
        elif line.startswith("partitions "):
            session.partitions = line.split()[1].split(",")
        elif not re.match(r"^(mode|corner) \S+$", line):
            session.fail(f"timing.txt: line not understood: {line}")
    if not session.partitions:
        session.fail("timing.txt names no partition")
    found = sorted({level for level, _ in session.levels if level != "total"})
    expected = sorted(session.partitions + [session.top])
    if found != expected:
        session.fail(f"timing.txt covers levels {' '.join(found) or 'none'}, not {' '.join(expected)}")
    for side in ("setup", "hold"):
        if (session.top, side) not in session.levels or ("total", side) not in session.levels:
            session.fail(f"timing.txt has no {side} line for the top or the total")
            continue
        count, worst, tns, failing = session.levels[("total", side)]
        if count == 0 or worst is None:
            session.fail(f"no {side} endpoint was timed")
        elif worst < 0.0:
            session.fail(f"{side} worst slack {worst:.3f} ns, TNS {tns:.3f} ns, {failing} failing endpoints")
    if session.seconds is None:
        session.fail("timing.txt has no run time")

    # WORST PATHS
    # The path reports must hold the worst slack that the endpoint count found.
    for side in ("setup", "hold"):
        text = session.read(f"{side}_paths.txt")
        if text is None or ("total", side) not in session.levels:
            continue
        reported = worst_slack(text)
        counted = session.levels[("total", side)][1]
        if reported is None:
            session.fail(f"{side}_paths.txt holds no slack line")
        elif counted is None or abs(reported - counted) > 0.0015:
            session.fail(f"{side}_paths.txt gives worst slack {reported:.3f}, the endpoints {counted}")

    # BOUNDARY PATHS
    for name in BOUNDARY_REPORTS:
        text = session.read(f"{name}.txt")
        if text is None:
            continue
        worst = worst_slack(text)
        if worst is None:
            session.fail(f"{name}.txt holds no path")
            continue
        session.boundary[name] = worst
        if worst < 0.0:
            session.fail(f"{name.replace('_', ' ')} worst slack {worst:.3f} ns")

    # CONSTRAINT GAPS
    text = session.read("check_setup.txt")
    if text is not None:
        session.unconstrained = 0
        for line in text.splitlines():
            match = re.match(r"^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.", line)
            if match:
                session.unconstrained = int(match.group(1))
                session.fail(f"{match.group(1)} unconstrained endpoints (check_setup.txt)")
            elif line.startswith("Warning"):
                session.fail(f"check_setup: {line}")
            elif line.strip() and not line.startswith("  "):
                session.fail(f"check_setup.txt: line not understood: {line}")

    # PARASITIC COVERAGE
    text = session.read("parasitics.txt")
    if text is not None:
        lines = text.splitlines() or [""]
        match = re.match(r"^loaded drivers without parasitics (\d+)$", lines[0])
        if match is None:
            session.fail("parasitics.txt has no count")
        else:
            session.unannotated = int(match.group(1))
            if session.unannotated:
                first = lines[1].strip() if len(lines) > 1 else "not listed"
                session.fail(f"{session.unannotated} loaded drivers without parasitics, first {first}")

    # CLOCK LATENCY
    text = session.read("clocks.txt")
    if text is not None:
        lines = text.splitlines()
        if not lines or lines[0].split()[:2] != ["clock", "group"]:
            session.fail("clocks.txt has no header")
            lines = []
        for line in lines[1:]:
            match = CLOCK_LINE.match(line)
            if match is None:
                session.fail(f"clocks.txt: line not understood: {line}")
                continue
            clock, group, sinks = match.group(1), match.group(2), int(match.group(3))
            session.clocks[(clock, group)] = (sinks,) + tuple(float(value) for value in match.groups()[3:])
        for group in [session.top] + session.partitions:
            if not any(key[1] == group for key in session.clocks):
                session.fail(f"clocks.txt has no registers of {group}")
    text = session.read("clock_skew.txt")
    if text is not None and not text.strip():
        session.fail("clock_skew.txt is empty")


def cell(value, digits=3):
    if value is None:
        return "-"
    return f"{value:.{digits}f}"


def summary(sessions, partitions, top):
    lines = [f"Flat timing of {top} with {', '.join(partitions)} read from their own netlist and parasitics", ""]

    lines.append(f"{'session':<12}{'setup WNS':>10}{'TNS':>9}{'fail':>6}{'hold WNS':>10}{'TNS':>9}{'fail':>6}"
                 f"{'unconstr':>10}{'no RC':>7}{'seconds':>9}")
    for session in sessions:
        setup = session.levels.get(("total", "setup"), (0, None, None, None))
        hold = session.levels.get(("total", "hold"), (0, None, None, None))
        lines.append(f"{session.name:<12}{cell(setup[1]):>10}{cell(setup[2]):>9}{str(setup[3]):>6}"
                     f"{cell(hold[1]):>10}{cell(hold[2]):>9}{str(hold[3]):>6}"
                     f"{str(session.unconstrained):>10}{str(session.unannotated):>7}{cell(session.seconds, 1):>9}")
    lines.append("")

    lines.append("Worst slack by level, setup / hold (ns)")
    lines.append(f"{'level':<24}" + "".join(f"{session.name:>16}" for session in sessions))
    rows = [(level, [(session.levels.get((level, "setup"), (0, None))[1],
                      session.levels.get((level, "hold"), (0, None))[1]) for session in sessions])
            for level in [top] + partitions]
    rows.append(("into partitions", [(session.boundary.get("setup_into_partitions"),
                                      session.boundary.get("hold_into_partitions")) for session in sessions]))
    rows.append(("out of partitions", [(session.boundary.get("setup_from_partitions"),
                                        session.boundary.get("hold_from_partitions")) for session in sessions]))
    for label, values in rows:
        lines.append(f"{label:<24}" + "".join(f"{cell(setup) + ' / ' + cell(hold):>16}" for setup, hold in values))
    lines.append("")

    # Sessions of one corner share the tree, so equal clock tables are shown once.
    tables = []
    for session in sessions:
        for names, clocks in tables:
            if clocks == session.clocks:
                names.append(session.name)
                break
        else:
            tables.append(([session.name], session.clocks))
    lines.append("Clock insertion delay at the sinks, as the mean of early and late arrival (ns)")
    lines.append(f"{'':<32}" + "".join(f"{', '.join(names):>36}" for names, _ in tables))
    lines.append(f"{'clock':<10}{'sinks':<16}{'count':>6}" + f"{'min':>9}{'mean':>9}{'max':>9}{'skew':>9}" * len(tables))
    keys = []
    for _, clocks in tables:
        keys += [key for key in clocks if key not in keys]
    for clock, group in keys:
        counts = sorted({clocks[(clock, group)][0] for _, clocks in tables if (clock, group) in clocks})
        row = f"{clock:<10}{group:<16}{'/'.join(str(count) for count in counts):>6}"
        for _, clocks in tables:
            entry = clocks.get((clock, group))
            row += f"{'-':>36}" if entry is None else "".join(f"{entry[index]:>9.3f}" for index in (1, 3, 2, 4))
        lines.append(row)
    lines.append("")

    failures = [failure for session in sessions for failure in session.failures]
    if failures:
        lines += [f"FAIL {failure}" for failure in failures]
        lines.append(f"flat timing: {len(failures)} faults")
    else:
        lines.append("flat timing: clean")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--sessions", required=True, nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--summary", type=Path)
    args = parser.parse_args()

    sessions = []
    for name in args.sessions:
        session = Session(args.folder / name, args.top)
        if not session.folder.is_dir():
            session.fail("missing session folder")
        else:
            check_session(session)
        sessions.append(session)

    partitions = []
    for session in sessions:
        partitions += [name for name in session.partitions if name not in partitions]
    lines, failures = summary(sessions, partitions, args.top)
    text = "\n".join(lines) + "\n"
    if args.summary:
        args.summary.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
