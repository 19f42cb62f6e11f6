#!/usr/bin/env python3
# =============================================================================
# clock_insertion.py : insertion delay and skew from flat arrivals
# =============================================================================

import argparse
import fnmatch
import os
from collections import defaultdict

from figures import CheckError, Figures, number, read_table, run

COLUMNS = ["pin", "clock", "kind", "block", "tree", "early_ps", "late_ps"]
TIMING_COLUMNS = ["mode", "corner", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]


def session_name(folder):
    rows = read_table(os.path.join(folder, "timing.tsv"), TIMING_COLUMNS)
    if len(rows) != 1:
        raise CheckError(f"{folder}/timing.tsv must hold one session")
    return f"{rows[0]['mode']}_{rows[0]['corner']}"


def excluded(row, patterns):
    return any(fnmatch.fnmatchcase(row["pin"], pattern) for pattern in patterns)


def check_session(folder, arguments, figures):
    name = session_name(folder)
    path = os.path.join(folder, "arrivals.tsv")
    rows = read_table(path, COLUMNS)
    if not rows:
        raise CheckError(f"{path} lists no clock sink")
    for option, patterns in (("--skew-exclude", arguments.skew_exclude), ("--apart", arguments.apart)):
        for pattern in patterns:
            if not any(fnmatch.fnmatchcase(row["pin"], pattern) for row in rows):
                raise CheckError(f"{name}: {option} {pattern} matches no sink")

    # Sinks that the timer lists under a clock but that no clock reaches
    unreached = [row for row in rows if "none" in (row["early_ps"], row["late_ps"])]
    for row in unreached[:10]:
        figures.note(f"{name}: no clock arrives at {row['pin']} (listed under {row['clock']})")
    figures.limit(f"clock_unreached_sinks_{name}", len(unreached), 0, digits=0)

    late = [(number(row["late_ps"], path), row) for row in rows if row not in unreached]
    if not late:
        raise CheckError(f"{name}: no sink has a clock arrival")
    for clock in sorted({row["clock"] for _, row in late}):
        sinks = [(time, row) for time, row in late if row["clock"] == clock]
        kinds = defaultdict(int)
        for _, row in sinks:
            kinds[row["kind"] + " " + row["tree"]] += 1
        worst = max(sinks, key=lambda sink: sink[0])
        figures.note(f"{name} {clock}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
                     + f", latest {worst[1]['pin']} at {worst[0]:.1f} ps")

    # Insertion, by tree
    core = [(time, row) for time, row in late if row["tree"] == "core"]
    divided = [(time, row) for time, row in late if row["tree"] == "divided"]
    if not core:
        raise CheckError(f"{name}: no sink on the core tree")
    if not divided:
        raise CheckError(f"{name}: no sink on the divided tree")
    figures.limit(f"clock_insertion_{name}_ps", max(core, key=lambda sink: sink[0])[0], arguments.limit)
    figures.limit(f"clock_insertion_divided_{name}_ps", max(divided, key=lambda sink: sink[0])[0],
                  arguments.divided_limit)

    # Skew over the late arrivals, so that every sink carries the same derate.
    skewed = [(time, row) for time, row in late if not excluded(row, arguments.skew_exclude)]
    if not skewed:
        raise CheckError(f"{name}: every sink is left out of the skew")
    earliest = min(skewed, key=lambda sink: sink[0])
    latest = max(skewed, key=lambda sink: sink[0])
    figures.note(f"{name}: earliest {earliest[1]['pin']} at {earliest[0]:.1f} ps, "
                 f"latest {latest[1]['pin']} at {latest[0]:.1f} ps, {len(late) - len(skewed)} sinks left out")
    figures.limit(f"clock_skew_{name}_ps", latest[0] - earliest[0], arguments.skew_limit)

    # The same figures for the logic registers alone, with the sinks set
    # apart (spare flops, which a change times when it takes one) listed.
    if arguments.apart:
        apart = [(time, row) for time, row in late if excluded(row, arguments.apart)]
        logic = [(time, row) for time, row in late if not excluded(row, arguments.apart)]
        for time, row in sorted(apart, key=lambda sink: sink[0], reverse=True):
            figures.note(f"{name}: apart {row['pin']} ({row['tree']}) at {time:.1f} ps")
        for tree, suffix, bound in (("core", "", arguments.limit), ("divided", "divided_", arguments.divided_limit)):
            sinks = [sink for sink in logic if sink[1]["tree"] == tree]
            if not sinks:
                raise CheckError(f"{name}: no logic sink on the {tree} tree")
            worst = max(sinks, key=lambda sink: sink[0])
            figures.note(f"{name}: latest logic sink on the {tree} tree {worst[1]['pin']}")
            figures.limit(f"clock_insertion_{suffix}logic_{name}_ps", worst[0], bound)
        skewed_logic = [sink for sink in skewed if not excluded(sink[1], arguments.apart)]
        earliest = min(skewed_logic, key=lambda sink: sink[0])
        latest = max(skewed_logic, key=lambda sink: sink[0])
        figures.note(f"{name}: logic sinks, earliest {earliest[1]['pin']} at {earliest[0]:.1f} ps, "
                     f"latest {latest[1]['pin']} at {latest[0]:.1f} ps")
        figures.limit(f"clock_skew_logic_{name}_ps", latest[0] - earliest[0], arguments.skew_limit)

    blocks = defaultdict(list)
    for time, row in skewed:
        if row["block"] != "-":
            blocks[row["block"]].append(time)
    if not blocks:
        raise CheckError(f"{name}: no sink lies in a hardened block")
    skews = {block: max(times) - min(times) for block, times in blocks.items()}
    figures.note(f"{name}: skew inside " + ", ".join(f"{block} {skews[block]:.1f}" for block in sorted(skews)))
    widest = max(skews, key=skews.get)
    figures.limit(f"clock_skew_block_{name}_ps", skews[widest], arguments.block_skew_limit)


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew at every clock sink.")
    parser.add_argument("--session", nargs="+", required=True, help="output folders of flat timing sessions")
    parser.add_argument("--limit", type=float, required=True, help="ps, core tree")
    parser.add_argument("--divided-limit", type=float, required=True, help="ps, divided tree")
    parser.add_argument("--skew-limit", type=float, required=True, help="ps, across every sink")
    parser.add_argument("--block-skew-limit", type=float, required=True, help="ps, inside each hardened block")
    parser.add_argument("--skew-exclude", nargs="*", default=[],
                        help="sink pins left out of the skew, with the reason in the caller")
    parser.add_argument("--apart", nargs="*", default=[],
                        help="sink pins whose arrivals are listed apart from the logic registers' figures")
    arguments = parser.parse_args()

    figures = Figures()
    for folder in arguments.session:
        check_session(folder, arguments, figures)
    figures.finish()


if __name__ == "__main__":
    run(main)
