#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

STAGE_LOGS = ["floorplan", "place", "cts", "route", "final"]


def pending_keys(path):
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def is_pending(keys, level, check, item):
    for key in keys:
        parts = key.split(":")
        if len(parts) < 2 or not fnmatch.fnmatch(level, parts[0]):
            continue
        if parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatch(item, parts[2]):
            return True
    return False


def read(path, failures):
    if not path.exists():
        failures.append(f"missing report {path}")
        return None
    return path.read_text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--pending", required=True, type=Path)
    args = parser.parse_args()

    failures = []
    reports = args.results / "reports"
    keys = pending_keys(args.pending)

    # UNCONSTRAINED AND UNCLOCKED
    text = read(reports / "final_check_setup.txt", failures)
    if text is not None:
        for line in text.splitlines():
            if line.startswith("Warning"):
                failures.append(f"check_setup: {line}")

    # CONSTRAINTS THAT MATCH NOTHING
    for stage in STAGE_LOGS:
        text = read(args.results / "logs" / f"{stage}.log", failures)
        if text is None:
            continue
        for line in text.splitlines():
            if re.search(r"WARNING STA-\d+\].*(not found|matches nothing)", line):
                failures.append(f"{stage}: {line.strip()}")

    # SUPPLY AND WIRING
    text = read(reports / "final_checks.txt", failures)
    if text is not None:
        if "supply VDD connected" not in text or "supply VSS connected" not in text:
            failures.append("a supply net is not connected: " + " | ".join(
                line for line in text.splitlines() if line.startswith("supply")))
        match = re.search(r"^unrouted nets (\d+)$", text, re.M)
        if match is None:
            failures.append("no unrouted-net count in final_checks.txt")
        elif int(match.group(1)) > 0:
            failures.append(f"{match.group(1)} unrouted nets")

    # ROUTER VIOLATIONS
    text = read(reports / "route_drc.rpt", failures)
    if text is not None:
        markers = len(re.findall(r"violation type", text, re.I))
        if text.strip() and markers == 0:
            failures.append("route_drc.rpt is not empty but holds no marker that could be read")
        elif markers and not is_pending(keys, args.level, "routing", "*"):
            failures.append(f"{markers} router violations")

    # GLOBAL-ROUTE OVERFLOW
    # The route stage removes both congestion reports before it routes, and the
    # router writes one only where a route ends over the adjusted capacity.
    if (args.results / "logs" / "route.log").exists():
        for name, route in (("route_congestion.rpt", "first global route"),
                            ("route_congestion_repaired.rpt", "global route after repair")):
            path = reports / name
            if not path.exists():
                continue
            text = path.read_text()
            edges = len(re.findall(r"^violation type", text, re.M))
            tracks = sum(int(n) for n in re.findall(r"congestion:(\d+)", text))
            if edges == 0:
                failures.append(f"{name} holds no congestion marker that could be read")
            elif not is_pending(keys, args.level, "global_route", "overflow"):
                failures.append(f"{route}: {tracks} tracks over on {edges} edges")

    # SLACK
    text = read(reports / "final.txt", failures)
    if text is not None:
        found = 0
        for kind, corner, wns in re.findall(r"^(setup|hold) (slow|fast): wns (-?[\d.]+)", text, re.M):
            found += 1
            if float(wns) < 0.0 and not is_pending(keys, args.level, "slack", f"{kind}/func/*"):
                failures.append(f"{kind} {corner} WNS {wns} ns")
        if found < 3:
            failures.append("final.txt lacks the setup and hold lines")

    for failure in failures:
        print("FAIL", failure)
    if failures:
        print(f"flow check {args.level}: {len(failures)} faults")
        return 1
    print(f"flow check {args.level}: clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
