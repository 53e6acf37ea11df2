#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

RATIO_RULES = ["Ant_a", "Ant_b", "Ant_c", "Ant_d"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-rules", required=True, type=Path)
    parser.add_argument("--scale", required=True, type=float)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    data = json.loads(args.kit_rules.read_text())
    rules = data["drc_rules"]
    missing = [key for key in RATIO_RULES if key not in rules]
    if missing:
        print(f"FAIL antenna screen: {args.kit_rules} has no {', '.join(missing)}")
        return 1
    for key in RATIO_RULES:
        rules[key] = rules[key] * args.scale
    args.out.write_text(json.dumps(data, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
