#!/usr/bin/env python3
import argparse
import glob
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("bench", help="a level with a design file designs/BENCH.json, or a unit with tb/BENCH_tb.sv")
parser.add_argument("run", nargs="?", help="the level's run, by its +test= name in the design file")
args = parser.parse_args()


def expand(patterns):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern))
        if not matches:
            sys.exit(f"bench_args: no file {pattern}")
        files += [name for name in matches if name not in files]
    return files


# LEVEL BENCH
# Sources, bench top and plusargs as the design file gives them, with the
# first clock's period last, as the sign-off bench runs it.
design_file = Path("designs") / f"{args.bench}.json"
if design_file.is_file():
    design = json.loads(design_file.read_text())
    bench = design["bench"]
    if not args.run:
        sys.exit(f"bench_args: {args.bench} needs a run")
    runs = [entry.split() for entry in bench["plusargs"] if f"+test={args.run}" in entry.split()]
    if len(runs) != 1:
        sys.exit(f"bench_args: {len(runs)} runs named {args.run} in {design_file}")
    words = expand(design["files"]) + expand(bench["files"])
    words += [f"+incdir+{folder}" for folder in design["inc"] + bench["inc"]]
    words += ["--top", bench["top"]] + runs[0] + [f"+period_ns={design['clocks'][0]['period_ns']}"]

# UNIT BENCH
# tb/UNIT_tb.sv drives the module of rtl/*/UNIT.sv alone, with the package.
else:
    units = sorted(Path("rtl").glob(f"*/{args.bench}.sv"))
    unit_bench = Path("tb") / f"{args.bench}_tb.sv"
    if len(units) != 1 or not unit_bench.is_file():
        sys.exit(f"bench_args: no design file {design_file}, and no unit {args.bench} with a bench {unit_bench}")
    if args.run:
        sys.exit(f"bench_args: the unit bench of {args.bench} has one run")
    words = ["rtl/common/svt_pkg.sv", str(units[0]), str(unit_bench), "--top", f"{args.bench}_tb"]

print("\n".join(words))
