#!/usr/bin/env python3
# =============================================================================
# utilization.py : cell, tap and macro area over the core
# =============================================================================

import argparse

from figures import CheckError, Figures, run
from layout_files import read_def, read_lef


def main():
    parser = argparse.ArgumentParser(description="Utilization of a placed block.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--limit", type=float, required=True, help="percent")
    arguments = parser.parse_args()

    library = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    core = design.core(library)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if core_area <= 0:
        raise CheckError(f"{arguments.def_file}: empty core")

    # Fill and decap are left out of the figure, while taps and macros count.
    counted = 0
    spacers = 0
    area = 0.0
    for component in design.components:
        master = library.master(component.master)
        if component.status == "UNPLACED":
            raise CheckError(f"{component.name} is not placed")
        if master.kind.startswith("CORE SPACER"):
            spacers += 1
            continue
        area += master.width * master.height
        counted += 1
    if not counted:
        raise CheckError(f"{arguments.def_file}: no placed cells")

    figures = Figures()
    figures.note(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
                 f"{counted} instances, {spacers} spacers left out")
    figures.limit("utilization_pct", 100.0 * area / core_area, arguments.limit)
    figures.finish()


if __name__ == "__main__":
    run(main)
