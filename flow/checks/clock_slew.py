#!/usr/bin/env python3
# =============================================================================
# clock_slew.py : clock network slew against the clock-path limit
# =============================================================================

import argparse
import os

from figures import CheckError, Figures, number, read_table, run

SLEW_COLUMNS = ["pin", "clocks", "slew_ps", "limit_ps"]
LIMIT_COLUMNS = ["clock", "limit_ps"]
TIMING_COLUMNS = ["mode", "corner", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]


def main():
    parser = argparse.ArgumentParser(description="Slew at every clock network pin, each mode and corner.")
    parser.add_argument("--session", nargs="+", required=True, help="output folders of flat timing sessions")
    arguments = parser.parse_args()

    figures = Figures()
    for folder in arguments.session:
        session = read_table(os.path.join(folder, "timing.tsv"), TIMING_COLUMNS)
        if len(session) != 1:
            raise CheckError(f"{folder}/timing.tsv must hold one session")
        name = f"{session[0]['mode']}_{session[0]['corner']}"
        limits = read_table(os.path.join(folder, "clock_path_limits.tsv"), LIMIT_COLUMNS)
        pins = read_table(os.path.join(folder, "clock_slews.tsv"), SLEW_COLUMNS)
        if not pins:
            raise CheckError(f"{folder}/clock_slews.tsv lists no clock network pin")
        if not limits:
            worst = max(pins, key=lambda pin: number(pin["slew_ps"], folder))
            figures.unjudged(f"clock_slew_{name}_ps", number(worst["slew_ps"], folder),
                             f"{name}: the constraints set no clock-path slew limit, worst at {worst['pin']}")
            continue

        checked = [(number(pin["slew_ps"], folder), number(pin["limit_ps"], folder), pin["pin"])
                   for pin in pins if pin["limit_ps"] != "none"]
        if not checked:
            raise CheckError(f"{name}: the limits name clocks that reach no pin")
        over = sorted(((slew - limit, slew, limit, pin) for slew, limit, pin in checked if slew > limit),
                      reverse=True)
        for _, slew, limit, pin in over[:10]:
            figures.note(f"{name}: {pin} {slew:.1f} ps over {limit:.1f} ps")
        worst = max(checked, key=lambda entry: entry[0] - entry[1])
        figures.note(f"{name}: {len(checked)} pins, {len(over)} over their limit")
        figures.limit(f"clock_slew_{name}_ps", worst[0], worst[1])

    figures.finish()


if __name__ == "__main__":
    run(main)
