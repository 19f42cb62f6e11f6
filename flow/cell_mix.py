#!/usr/bin/env python3
# =============================================================================
# cell_mix.py : threshold voltage shares of a netlist's cells
# =============================================================================

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.MULTILINE)
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description="threshold voltage shares of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, required=True, help="largest SLVT share, percent")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    counts = Counter(FLAVOURS[flavour] for _, flavour in CELL.findall(text))
    total = sum(counts.values())
    if not total:
        sys.exit(f"{args.netlist}: no ASAP7 cells")

    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:<8} {counts[flavour]:>8} {100.0 * counts[flavour] / total:>6.1f}%")
    print(f"{'total':<8} {total:>8}")

    share = 100.0 * counts["SLVT"] / total
    if share > args.max_slvt:
        sys.exit(f"SLVT share {share:.1f}% is over {args.max_slvt:g}%")


if __name__ == "__main__":
    main()
