#!/usr/bin/env python3
# =============================================================================
# hold_buffer_ends.py : hold buffers of a DEF counted by the cell their chain ends at
# =============================================================================
# A hold buffer's chain runs through further hold buffers to the first other
# cell; the buffer counts with the first of the given groups whose instance
# pattern matches that cell, or, where that cell is a gate (such as a
# register's enable multiplexer), one of the cells that the gate drives.
# Buffers that reach no group count with "others".

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

HOLD = re.compile(r"^hold\d+$")


def read_nets(path):
    """Connections of every net of a DEF's NETS section, as (instance, pin) lists."""
    nets = []
    with open(path) as handle:
        inside = False
        current = None
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            if line.lstrip().startswith("- "):
                current = []
                nets.append(current)
            if current is None:
                continue
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0]):
                if instance != "PIN":
                    current.append((instance.replace("\\", ""), pin))
    if not nets:
        raise SystemExit(f"error: {path} has no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Count hold buffers by the cell their chain ends at.")
    parser.add_argument("def_path", help="final DEF")
    parser.add_argument("--group", nargs=2, action="append", metavar=("NAME", "PATTERN"), default=[],
                        help="group name and instance pattern, first match wins")
    arguments = parser.parse_args()

    loads_of = defaultdict(list)
    gate_loads = defaultdict(list)
    buffers = set()
    for connections in read_nets(arguments.def_path):
        drivers = [instance for instance, pin in connections if pin == "Y"]
        for instance, pin in connections:
            if HOLD.match(instance):
                buffers.add(instance)
        for driver in drivers:
            loads = [instance for instance, pin in connections if instance != driver]
            if HOLD.match(driver):
                loads_of[driver].extend(loads)
            else:
                gate_loads[driver].extend(loads)
    if not buffers:
        raise SystemExit(f"error: {arguments.def_path} has no hold buffer")

    counts = Counter()
    for buffer in sorted(buffers):
        seen = {buffer}
        frontier = [buffer]
        end = None
        while frontier and end is None:
            following = []
            for instance in frontier:
                for load in loads_of.get(instance, []):
                    if HOLD.match(load):
                        if load not in seen:
                            seen.add(load)
                            following.append(load)
                    elif end is None:
                        end = load
            frontier = following
        group = "others"
        if end is not None:
            for candidate in [end] + gate_loads.get(end, []):
                matched = [name for name, pattern in arguments.group if fnmatch.fnmatchcase(candidate, pattern)]
                if matched:
                    group = matched[0]
                    break
        counts[group] += 1
    print(f"hold buffers {len(buffers)}")
    names = list(dict.fromkeys([name for name, _ in arguments.group] + ["others"]))
    for name in names:
        print(f"  {name} {counts[name]}")


if __name__ == "__main__":
    sys.exit(main())
