#!/usr/bin/env python3

import argparse
import csv
import statistics
import sys


def read_vias(path):
    vias = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or len(header) != 7 or header[6].strip() != "Current":
            sys.exit(f"grid_currents.py: {path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                sys.exit(f"grid_currents.py: {path}:{number}: {len(row)} fields")
            lower, upper = row[0], row[3]
            try:
                amps = abs(float(row[6]))
            except ValueError:
                sys.exit(f"grid_currents.py: {path}:{number}: current '{row[6]}'")
            name = f"{lower}-{upper}" if lower != upper else f"{lower} wire"
            vias.setdefault(name, []).append(amps)
    if not any("-" in name for name in vias):
        sys.exit(f"grid_currents.py: {path}: no via branches")
    return vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder with <net>.current.csv")
    parser.add_argument("--nets", default="VDD VSS")
    args = parser.parse_args()

    print(f"{'net':<4} {'branch':<20} {'count':>6} {'sum mA':>9} {'max uA':>8} {'p95 uA':>8} {'median uA':>9}")
    for net in args.nets.split():
        vias = read_vias(f"{args.ir}/{net}.current.csv")
        for name in sorted(vias):
            amps = sorted(vias[name])
            p95 = amps[min(len(amps) - 1, int(0.95 * len(amps)))]
            print(f"{net:<4} {name:<20} {len(amps):6d} {sum(amps) * 1e3:9.3f} {amps[-1] * 1e6:8.1f} "
                  f"{p95 * 1e6:8.1f} {statistics.median(amps) * 1e6:9.1f}")


if __name__ == "__main__":
    main()
