#!/usr/bin/env python3
# =============================================================================
# slvt_share.py : share of SLVT cells in one level's netlist
# =============================================================================

import argparse
import re
from collections import Counter

from figures import CheckError, Figures, run
from verilog_netlist import read_netlists

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Taps, fill and decap carry no logic and would only dilute the share.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a level's own standard cells.")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--stop", nargs="*", default=[],
                        help="hardened blocks below the level, counted at their own level")
    parser.add_argument("--limit", type=float, required=True, help="percent")
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise CheckError(f"the netlist defines no module {arguments.top}")
    for block in arguments.stop:
        if not any(instance.cell == block for module in modules.values() for instance in module.instances):
            raise CheckError(f"no instance of {block} in the netlist")

    counts = Counter()
    count_cells(modules, arguments.top, set(arguments.stop), counts, [])
    cells = sum(number for cell, number in counts.items()
                if STANDARD_CELL.search(cell) and not PHYSICAL_ONLY.match(cell))
    if not cells:
        raise CheckError(f"{arguments.top} holds no standard cell")
    slvt = sum(number for cell, number in counts.items()
               if cell.endswith("_SL") and not PHYSICAL_ONLY.match(cell))
    flavours = Counter()
    for cell, number in counts.items():
        match = STANDARD_CELL.search(cell)
        if match and not PHYSICAL_ONLY.match(cell):
            flavours[match.group(1)] += number
    others = sorted(cell for cell in counts if not STANDARD_CELL.search(cell))

    figures = Figures()
    figures.note(f"{cells} standard cells: " + ", ".join(f"{flavour} {number}"
                                                       for flavour, number in sorted(flavours.items())))
    if others:
        figures.note("not counted: " + ", ".join(f"{cell} x{counts[cell]}" for cell in others))
    figures.limit(f"slvt_share_{arguments.top}_pct", 100.0 * slvt / cells, arguments.limit)
    figures.finish()


def count_cells(modules, name, stop, counts, stack):
    if name in stack:
        raise CheckError(f"module {name} instantiates itself")
    for instance in modules[name].instances:
        if instance.cell in modules and instance.cell not in stop:
            count_cells(modules, instance.cell, stop, counts, stack + [name])
        else:
            counts[instance.cell] += 1


if __name__ == "__main__":
    run(main)
