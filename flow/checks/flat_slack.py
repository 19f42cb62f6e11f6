#!/usr/bin/env python3
# =============================================================================
# flat_slack.py : setup and hold slack of flat timing sessions
# =============================================================================

import argparse
import os

from figures import CheckError, Figures, number, read_table, run

COLUMNS = ["mode", "corner", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold slack of each mode and corner.")
    parser.add_argument("--session", nargs="+", required=True, help="output folders of flat timing sessions")
    arguments = parser.parse_args()

    figures = Figures()
    seen = set()
    for folder in arguments.session:
        path = os.path.join(folder, "timing.tsv")
        rows = read_table(path, COLUMNS)
        if len(rows) != 1:
            raise CheckError(f"{path} must hold one session")
        row = rows[0]
        name = f"{row['mode']}_{row['corner']}"
        if name in seen:
            raise CheckError(f"{name} is given twice")
        seen.add(name)
        figures.note(f"{name}: setup TNS {number(row['setup_tns_ps'], path):.1f} ps, "
                     f"hold TNS {number(row['hold_tns_ps'], path):.1f} ps")
        figures.floor(f"setup_wns_{name}_ps", number(row["setup_wns_ps"], path), 0.0)
        figures.floor(f"hold_wns_{name}_ps", number(row["hold_wns_ps"], path), 0.0)
    figures.finish()


if __name__ == "__main__":
    run(main)
