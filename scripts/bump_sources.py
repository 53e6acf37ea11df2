#!/usr/bin/env python3
"""Write the sign-off feed points of the die's supply bumps from a routed DEF."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--layer", default="TopMetal2")
parser.add_argument("--pitch", type=float, default=200.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
if not special:
    raise SystemExit("no SPECIALNETS section in " + args.def_file)

# HORIZONTAL STRAPS PER NET
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not die:
    raise SystemExit("no DIEAREA in " + args.def_file)
die_width = (int(die.group(3)) - int(die.group(1))) / units

# A strap counts when it spans nine tenths of the die. The grid of the upright SRAMs can add a
# short piece of the layer over the SRAM column, which carries no bump.
straps = {}
for block in re.split(r"^\s*- ", special.group(0), flags=re.M)[1:]:
    net = block.split()[0]
    pattern = (r"%s \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % args.layer)
    for x1, y1, x2, y2 in re.findall(pattern, block):
        if y1 == y2 and int(x2) - int(x1) > 0.9 * die_width * units:
            straps.setdefault(net, []).append((int(y1) / units, int(x1) / units, int(x2) / units))

if set(straps) != {"VDD", "VSS"}:
    raise SystemExit("expected full-width %s straps of VDD and VSS, found %s" % (args.layer, sorted(straps)))

# BUMP ARRAY
# Each net gets a bump on every other strap, so bumps of one net stand one pitch apart both ways,
# and the other net's bumps sit half a pitch across, between them.
lines = ["# Written by scripts/bump_sources.py from the routed top DEF: supply bumps on the",
         "# %s straps, %.0f um apart for each net, interleaved." % (args.layer, args.pitch)]
for shift, net in enumerate(["VDD", "VSS"]):
    points = []
    for row, (y, x1, x2) in enumerate(sorted(straps[net])[::2]):
        x = x1 + args.pitch / 2 + shift * args.pitch / 2
        while x < x2:
            points.append('["%s", %.2f, %.2f]' % (args.layer, x, y))
            x += args.pitch
    if not points:
        raise SystemExit("no bump on " + net)
    lines.append("[power.sources]" if shift == 0 else "")
    lines.append("%s = [%s]" % (net, ", ".join(points)))
open(args.out, "w").write("\n".join(l for l in lines if l) + "\n")
print("%s: %s" % (args.out, ", ".join("%s %d straps" % (n, len(s)) for n, s in sorted(straps.items()))))
