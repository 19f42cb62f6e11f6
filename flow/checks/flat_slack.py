#!/usr/bin/env python3
# =============================================================================
# flat_slack.py : setup and hold slack of flat timing sessions
# =============================================================================

import argparse
import os

from figures import CheckError, Figures, number, read_table, run

COLUMNS = ["mode", "corner", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]
BOUNDARY_COLUMNS = ["check", "slack_ps", "startpoint", "endpoint"]
MARGIN_COLUMNS = ["margin", "object", "value"]


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold slack of each mode and corner.")
    parser.add_argument("--session", nargs="+", required=True, help="output folders of flat timing sessions")
    parser.add_argument("--setup-uncertainty", type=float, required=True, help="ps, least on every clock")
    parser.add_argument("--hold-uncertainty", type=float, required=True, help="ps, least on every clock")
    parser.add_argument("--ocv-pct", type=float, required=True, help="least derate of cell and net delays")
    parser.add_argument("--boundary-paths", type=int, default=5, help="paths through block pins listed per check")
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
        margins(folder, name, arguments, figures)
        figures.floor(f"setup_wns_{name}_ps", number(row["setup_wns_ps"], path), 0.0)
        figures.floor(f"hold_wns_{name}_ps", number(row["hold_wns_ps"], path), 0.0)
        boundary(folder, name, arguments.boundary_paths, figures)
    figures.finish()


def margins(folder, name, arguments, figures):
    """Uncertainty and derate that the session's constraints set, against the limits."""
    path = os.path.join(folder, "margins.tsv")
    rows = read_table(path, MARGIN_COLUMNS)
    least = {
        "uncertainty_setup": arguments.setup_uncertainty,
        "uncertainty_hold": arguments.hold_uncertainty,
        "derate_early": 1.0 - arguments.ocv_pct / 100.0,
        "derate_late": 1.0 + arguments.ocv_pct / 100.0,
    }
    short = []
    for row in rows:
        if row["margin"] not in least:
            raise CheckError(f"{path}: unknown margin {row['margin']}")
        bound = least[row["margin"]]
        if row["value"] == "none":
            short.append(f"{row['margin']} of {row['object']} is not set")
            continue
        value = number(row["value"], path)
        if (value > bound + 1e-9) if row["margin"] == "derate_early" else (value < bound - 1e-9):
            short.append(f"{row['margin']} of {row['object']} is {value:g}, against {bound:g}")
    for margin in least:
        if not any(row["margin"] == margin for row in rows):
            raise CheckError(f"{path} gives no {margin}")
    for text in short:
        figures.note(f"{name}: {text}")
    figures.limit(f"short_margins_{name}", len(short), 0, digits=0)


def boundary(folder, name, count, figures):
    """Worst paths through the pins of the hardened blocks."""
    path = os.path.join(folder, "boundary_paths.tsv")
    rows = read_table(path, BOUNDARY_COLUMNS)
    for check in ("setup", "hold"):
        paths = [row for row in rows if row["check"] == check]
        if not paths:
            raise CheckError(f"{path} lists no {check} path through a block pin")
        for row in sorted(paths, key=lambda row: number(row["slack_ps"], path))[:count]:
            figures.note(f"{name} {check} {number(row['slack_ps'], path):8.1f} ps  "
                         f"{row['startpoint']} -> {row['endpoint']}")


if __name__ == "__main__":
    run(main)
