#!/usr/bin/env python3
# =============================================================================
# slice_check.py : scripted registers against their slots
# =============================================================================

import argparse
import math
from collections import Counter

from figures import CheckError, Figures, number, read_table, run
from layout_files import plain_name, read_def

# The slot table of the slice placement: one register a line, its lower left
# corner in um as DEF places it, and its orientation.
COLUMNS = ["register", "x_um", "y_um", "orient"]


def read_slots(path):
    slots = {}
    for row in read_table(path, COLUMNS):
        name = plain_name(row["register"])
        if name in slots:
            raise CheckError(f"{path}: {row['register']} has two slots")
        slots[name] = (number(row["x_um"], path), number(row["y_um"], path))
    if not slots:
        raise CheckError(f"{path} holds no slot")
    return slots


def main():
    parser = argparse.ArgumentParser(description="Distance of scripted registers from their slots.")
    parser.add_argument("--slots", required=True, help="slot table written by the slice placement")
    parser.add_argument("--def", dest="def_file", required=True, help="routed tile DEF")
    parser.add_argument("--distance", type=float, required=True, help="um")
    parser.add_argument("--min-share", type=float, required=True, help="percent within the distance")
    arguments = parser.parse_args()

    slots = read_slots(arguments.slots)
    design = read_def(arguments.def_file)
    placed = {plain_name(component.name): component for component in design.components}

    missing = []
    distances = []
    offsets = Counter()
    for name, (x, y) in slots.items():
        component = placed.get(name)
        if component is None or component.status == "UNPLACED":
            missing.append(name)
            continue
        distances.append((math.hypot(component.x - x, component.y - y), name))
        offsets[(round(component.x - x, 3), round(component.y - y, 3))] += 1

    figures = Figures()
    within = sum(1 for distance, _ in distances if distance <= arguments.distance)
    figures.note(f"{len(slots)} slots, {len(missing)} registers not found in the layout")
    for name in missing[:10]:
        figures.note(f"missing: {name}")
    for distance, name in sorted(distances, reverse=True)[:10]:
        if distance > arguments.distance:
            figures.note(f"{name}: {distance:.3f} um from its slot")
    if distances:
        figures.note(f"largest distance {max(distances)[0]:.3f} um")

    # A table written for another floorplan shows as one row offset shared
    # by most registers, which the detailed placer would not produce.
    rows = Counter()
    for (_, offset_y), count in offsets.items():
        rows[offset_y] += count
    if rows:
        offset_y, count = rows.most_common(1)[0]
        if abs(offset_y) > arguments.distance and count > len(distances) / 2:
            figures.note(f"{count} of {len(distances)} registers sit {offset_y:+.3f} um from their slot rows, "
                         f"so the slot table may belong to another floorplan")
    figures.floor(f"slice_within_{arguments.distance:g}um_pct", 100.0 * within / len(slots), arguments.min_share)
    figures.finish()


if __name__ == "__main__":
    run(main)
