#!/usr/bin/env python3
# =============================================================================
# clock_insertion.py : insertion delay and skew from flat arrivals
# =============================================================================

import argparse
import fnmatch
from collections import defaultdict

from figures import CheckError, Figures, number, read_table, run

COLUMNS = ["pin", "clock", "kind", "block", "early_ps", "late_ps"]


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew at every clock sink.")
    parser.add_argument("--arrivals", required=True, help="arrivals.tsv of a flat timing session")
    parser.add_argument("--limit", type=float, required=True, help="ps, core clock")
    parser.add_argument("--divided", default="", help="name of the divided clock")
    parser.add_argument("--divided-limit", type=float, help="ps, divided clock")
    parser.add_argument("--skew-limit", type=float, required=True, help="ps, across every sink")
    parser.add_argument("--block-skew-limit", type=float, help="ps, inside each hardened block")
    parser.add_argument("--skew-exclude", nargs="*", default=[],
                        help="sink pins left out of the skew, with the reason in the caller")
    arguments = parser.parse_args()
    if arguments.divided and arguments.divided_limit is None:
        parser.error("--divided needs --divided-limit")

    rows = read_table(arguments.arrivals, COLUMNS)
    if not rows:
        raise CheckError(f"{arguments.arrivals} lists no clock sink")
    unclocked = [row["pin"] for row in rows if "none" in (row["early_ps"], row["late_ps"])]
    if unclocked:
        raise CheckError(f"{len(unclocked)} sinks have no clock arrival, first {unclocked[0]}")
    clocks = {row["clock"] for row in rows}
    if arguments.divided and arguments.divided not in clocks:
        raise CheckError(f"no sink of the clock {arguments.divided}")
    for pattern in arguments.skew_exclude:
        if not any(fnmatch.fnmatchcase(row["pin"], pattern) for row in rows):
            raise CheckError(f"--skew-exclude {pattern} matches no sink")

    figures = Figures()
    late = [(number(row["late_ps"], arguments.arrivals), row) for row in rows]
    for clock in sorted(clocks):
        sinks = [(time, row) for time, row in late if row["clock"] == clock]
        kinds = defaultdict(int)
        for _, row in sinks:
            kinds[row["kind"]] += 1
        worst = max(sinks, key=lambda sink: sink[0])
        figures.note(f"{clock}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
                     + f", latest {worst[1]['pin']} at {worst[0]:.1f} ps")

    core = [time for time, row in late if row["clock"] != arguments.divided]
    if core:
        figures.limit("clock_insertion_max_ps", max(core), arguments.limit)
    if arguments.divided:
        divided = [time for time, row in late if row["clock"] == arguments.divided]
        figures.limit("clock_insertion_divided_max_ps", max(divided), arguments.divided_limit)

    # Skew over the late arrivals, so that every sink carries the same derate.
    skewed = [(time, row) for time, row in late
              if not any(fnmatch.fnmatchcase(row["pin"], pattern) for pattern in arguments.skew_exclude)]
    if not skewed:
        raise CheckError("every sink is left out of the skew")
    earliest = min(skewed, key=lambda sink: sink[0])
    latest = max(skewed, key=lambda sink: sink[0])
    figures.note(f"earliest {earliest[1]['pin']} at {earliest[0]:.1f} ps, "
                 f"{len(late) - len(skewed)} sinks left out")
    figures.limit("clock_skew_ps", latest[0] - earliest[0], arguments.skew_limit)

    blocks = defaultdict(list)
    for time, row in skewed:
        if row["block"] != "-":
            blocks[row["block"]].append(time)
    if arguments.block_skew_limit is not None:
        if not blocks:
            raise CheckError("--block-skew-limit is given but no sink lies in a block")
        for block in sorted(blocks):
            figures.limit(f"clock_skew_{block}_ps", max(blocks[block]) - min(blocks[block]),
                          arguments.block_skew_limit)
    figures.finish()


if __name__ == "__main__":
    run(main)
