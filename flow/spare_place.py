#!/usr/bin/env python3
# =============================================================================
# spare_place.py : sites of the spare cell islands
# =============================================================================

import argparse
import bisect
import fnmatch
import math
import random
import sys
from collections import Counter
from dataclasses import dataclass, field


@dataclass
class Row:
    y: float
    height: float
    x0: float
    x1: float
    site: float
    orient: str
    starts: list = field(default_factory=list)
    ends: list = field(default_factory=list)

    def free(self, x0, x1):
        """True if [x0, x1] lies in the row and crosses no blocked span."""
        if x0 < self.x0 or x1 > self.x1:
            return False
        at = bisect.bisect_left(self.starts, x1) - 1
        return at < 0 or self.ends[at] <= x0

    def block(self, x0, x1):
        """Adds a blocked span, merged with those it touches, so that the
        spans stay disjoint and sorted."""
        first = bisect.bisect_left(self.ends, x0)
        last = bisect.bisect_right(self.starts, x1)
        if first < last:
            x0 = min(x0, self.starts[first])
            x1 = max(x1, self.ends[last - 1])
        self.starts[first:last] = [x0]
        self.ends[first:last] = [x1]


def read_inputs(path):
    core = None
    rows, keepouts, registers, anchors, widths, cells = [], [], [], [], {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "core":
                    core = tuple(float(value) for value in fields[1:5])
                elif kind == "row":
                    y, height, x0, x1, site = (float(value) for value in fields[1:6])
                    rows.append(Row(y, height, x0, x1, site, fields[6]))
                elif kind == "keepout":
                    keepouts.append(tuple(float(value) for value in fields[1:5]))
                elif kind == "register":
                    clock = fields[4] if len(fields) > 4 else "-"
                    registers.append((fields[1], float(fields[2]), float(fields[3]), clock))
                elif kind == "cell":
                    cells.append((float(fields[1]), float(fields[2])))
                elif kind == "anchor":
                    anchors.append((fields[1], float(fields[2]), float(fields[3])))
                elif kind == "master":
                    widths[fields[1]] = float(fields[2])
                else:
                    raise ValueError
            except (IndexError, ValueError):
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    if core is None or not rows:
        sys.exit(f"{path}: no core or no rows")
    rows.sort(key=lambda row: row.y)
    return core, rows, keepouts, registers, anchors, widths, cells


# -----------------------------------------------------------------------------
# Anchors
# -----------------------------------------------------------------------------
def grid_anchors(core, columns, lines):
    """Lines of anchors, every other line shifted by half a step, which
    covers the core with a shorter longest Manhattan distance than a square
    grid of the same count. A shifted line gets one more anchor, and its end
    anchors sit a quarter step inside the core."""
    x0, y0, x1, y1 = core
    step_x = (x1 - x0) / columns
    step_y = (y1 - y0) / lines
    anchors = []
    for j in range(lines):
        y = y0 + (j + 0.5) * step_y
        if j % 2 == 0:
            xs = [x0 + (i + 0.5) * step_x for i in range(columns)]
        else:
            xs = [x0 + i * step_x for i in range(columns + 1)]
            xs[0] += step_x / 4
            xs[-1] -= step_x / 4
        anchors += [("grid", x, y) for x in xs]
    return anchors


def cluster_anchors(registers, pattern, count):
    """Centres of count clusters of the matching registers (Lloyd's method)."""
    points = [(x, y) for name, x, y, _ in registers if fnmatch.fnmatchcase(name, pattern)]
    if len(points) < count:
        sys.exit(f"{len(points)} registers match {pattern}, fewer than {count} clusters")
    generator = random.Random(1)
    centres = generator.sample(points, count)
    for _ in range(50):
        groups = [[] for _ in centres]
        for x, y in points:
            nearest = min(range(count), key=lambda k: abs(x - centres[k][0]) + abs(y - centres[k][1]))
            groups[nearest].append((x, y))
        moved = [(sum(p[0] for p in group) / len(group), sum(p[1] for p in group) / len(group))
                 if group else centre for group, centre in zip(groups, centres)]
        if moved == centres:
            break
        centres = moved
    return [(f"cluster:{pattern}", x, y) for x, y in centres]


# -----------------------------------------------------------------------------
# Island sites
# -----------------------------------------------------------------------------
def island_rows(cells, widths, count):
    """Cells dealt into count rows, widest first, each to the shortest row."""
    rows = [[] for _ in range(count)]
    lengths = [0.0] * count
    for cell in sorted(cells, key=lambda cell: -widths[cell[1]]):
        shortest = lengths.index(min(lengths))
        rows[shortest].append(cell)
        lengths[shortest] += widths[cell[1]]
    return rows, max(lengths)


def find_site(rows, anchor_x, anchor_y, row_count, width, radius):
    """Lowest row and x of the free row_count x width box nearest the anchor."""
    best = None
    site = rows[0].site
    steps = int(radius / (4 * site))
    for first in range(len(rows) - row_count + 1):
        band = rows[first:first + row_count]
        centre_y = (band[0].y + band[-1].y + band[-1].height) / 2
        if abs(centre_y - anchor_y) > radius:
            continue
        for step in range(-steps, steps + 1):
            x = band[0].x0 + round((anchor_x - width / 2 - band[0].x0) / site + 4 * step) * site
            distance = abs(x + width / 2 - anchor_x) + abs(centre_y - anchor_y)
            if distance > radius or (best and distance >= best[0]):
                continue
            if all(row.free(x, x + width) for row in band):
                best = (distance, first, x)
    return best


# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------
class Reach:
    """Distance from every logic cell to the nearest placed spare of each
    judged group of kinds (inv1,inv2 is one group), kept as islands come in."""

    def __init__(self, cells, groups):
        self.cells = cells
        self.groups = groups
        self.nearest = [[math.inf] * len(groups) for _ in cells]

    def add(self, spares):
        for index, kinds in enumerate(self.groups):
            points = [(x, y) for kind, x, y in spares if kind.rsplit("_", 1)[0] in kinds]
            if not points:
                continue
            for cell, (x, y) in zip(self.nearest, self.cells):
                distance = min(math.hypot(x - px, y - py) for px, py in points)
                if distance < cell[index]:
                    cell[index] = distance

    def worst(self):
        return [max(distances) for distances in self.nearest]


def on_rows(cells, rows, window=40.0):
    """Cells moved to the nearest point of a row, as legalization will move
    those that global placement left between row segments."""
    starts = [row.y for row in rows]
    moved = []
    for x, y in cells:
        at = bisect.bisect_right(starts, y)
        line = [row for row in rows[max(0, at - 64):at] if row.y <= y <= row.y + row.height]
        if any(row.x0 <= x <= row.x1 for row in line):
            moved.append((x, y))
            continue
        best = None
        for row in rows[bisect.bisect_left(starts, y - window):bisect.bisect_right(starts, y + window)]:
            px = min(max(x, row.x0), row.x1)
            py = row.y + row.height / 2
            distance = math.hypot(px - x, py - y)
            if best is None or distance < best[0]:
                best = (distance, px, py)
        moved.append(best[1:] if best else (x, y))
    return moved


def reach_anchor(cells, distances, reach):
    """Mean place of the cells out of reach within half the reach of the
    farthest one, so that the island covers that cell and its neighbours."""
    far = max(range(len(cells)), key=lambda index: distances[index])
    if distances[far] <= reach:
        return None, None, distances[far], far
    fx, fy = cells[far]
    group = [cells[index] for index in range(len(cells)) if distances[index] > reach
             and math.hypot(cells[index][0] - fx, cells[index][1] - fy) <= reach / 2]
    x = sum(point[0] for point in group) / len(group)
    y = sum(point[1] for point in group) / len(group)
    return x, y, distances[far], far


def majority_clock(registers, x, y, count=16):
    nearest = sorted(registers, key=lambda register: math.hypot(register[1] - x, register[2] - y))[:count]
    clocks = Counter(clock for _, _, _, clock in nearest if clock != "-")
    if not clocks:
        sys.exit(f"no register near ({x:.1f}, {y:.1f}) has a clock")
    return clocks.most_common(1)[0][0]


# -----------------------------------------------------------------------------
# Islands
# -----------------------------------------------------------------------------
def place_island(rows, cells, widths, anchor_x, anchor_y, radius):
    """Site of the island nearest the anchor, over one to four rows."""
    site = None
    for row_count in (2, 3, 4, 1):
        rows_dealt, row_width = island_rows(cells, widths, row_count)
        found = find_site(rows, anchor_x, anchor_y, row_count, row_width, radius)
        if found and (site is None or found[0] < site[0] - 0.5):
            site = (*found, rows_dealt, row_width)
    return site


def main():
    parser = argparse.ArgumentParser(description="Places islands of spare cells near their anchors.")
    parser.add_argument("--inputs", required=True, help="core, rows, keep-outs, registers, cells, anchors, masters")
    parser.add_argument("--island", nargs="+", required=True, help="TYPE=MASTER:COUNT for each kind of cell")
    parser.add_argument("--grid", nargs=2, type=int, help="columns and lines of grid anchors")
    parser.add_argument("--cluster", nargs=2, action="append", default=[], metavar=("PATTERN", "COUNT"),
                        help="anchors at cluster centres of the matching registers")
    parser.add_argument("--radius", type=float, required=True, help="um from the anchor")
    parser.add_argument("--spacing", type=float, required=True, help="um kept between islands and keep-outs")
    parser.add_argument("--reach", type=float, help="um from every cell to a spare of each judged group")
    parser.add_argument("--reach-kinds", nargs="+", default=[], help="judged groups, such as inv1,inv2")
    parser.add_argument("--max-islands", type=int, help="most islands in all")
    parser.add_argument("--out", required=True, help="table of the spare cells")
    arguments = parser.parse_args()

    core, rows, keepouts, registers, anchors, widths, logic = read_inputs(arguments.inputs)

    cells = []
    for entry in arguments.island:
        kind, _, rest = entry.partition("=")
        master, _, count = rest.rpartition(":")
        if master not in widths:
            sys.exit(f"no width given for {master}")
        cells += [(f"{kind}_{index}", master) for index in range(int(count))]

    if arguments.grid:
        anchors += grid_anchors(core, *arguments.grid)
    for pattern, count in arguments.cluster:
        anchors += cluster_anchors(registers, pattern, int(count))
    if not anchors:
        sys.exit("no anchors")
    if arguments.reach is not None and (not logic or not arguments.reach_kinds or not arguments.max_islands):
        sys.exit("--reach needs cell lines in the inputs, --reach-kinds and --max-islands")
    if arguments.max_islands is not None and len(anchors) > arguments.max_islands:
        sys.exit(f"{len(anchors)} anchors, more than {arguments.max_islands} islands")

    # Keep-outs are widened along the rows, so that an island does not
    # abut a slot or a macro halo.
    for x0, y0, x1, y1 in keepouts:
        for row in rows:
            if row.y < y1 and y0 < row.y + row.height:
                row.block(x0 - arguments.spacing, x1 + arguments.spacing)

    reach = None
    if arguments.reach is not None:
        logic = on_rows(logic, rows)
        reach = Reach(logic, [set(group.split(",")) for group in arguments.reach_kinds])
        unplaced = set()

    with open(arguments.out, "w") as out:
        out.write("island\tanchor\tname\tmaster\tx_um\ty_um\torient\tclock\n")
        number = 0
        while True:
            if number < len(anchors):
                tag, anchor_x, anchor_y = anchors[number]
                clock = "-"
            else:
                if reach is None:
                    break
                worst = [0.0 if index in unplaced else distance for index, distance in enumerate(reach.worst())]
                anchor_x, anchor_y, farthest, far = reach_anchor(logic, worst, arguments.reach)
                if farthest <= arguments.reach:
                    print(f"every cell within {farthest:.1f} um of a spare of each judged kind")
                    break
                if number == arguments.max_islands:
                    print(f"island limit {arguments.max_islands} reached, a cell is {farthest:.1f} um "
                          f"from a spare of a judged kind")
                    break
                tag = "reach"
                clock = majority_clock(registers, anchor_x, anchor_y)
            island = f"{number:02d}"
            site = place_island(rows, cells, widths, anchor_x, anchor_y, arguments.radius)
            if site is None and tag == "reach":
                # No room near these cells: they are left to the check.
                out_of_reach = [index for index, distance in enumerate(worst) if distance > arguments.reach
                                and math.hypot(logic[index][0] - anchor_x, logic[index][1] - anchor_y)
                                <= arguments.reach / 2]
                unplaced.update(out_of_reach + [far])
                print(f"no site for a reach island within {arguments.radius} um of ({anchor_x:.1f}, "
                      f"{anchor_y:.1f}), {len(out_of_reach)} cells left out")
                continue
            if site is None:
                sys.exit(f"island {island} ({tag}) finds no site within {arguments.radius} um "
                         f"of ({anchor_x:.1f}, {anchor_y:.1f})")
            distance, first, x, dealt, width = site
            placed = []
            for offset, row_cells in enumerate(dealt):
                row = rows[first + offset]
                cursor = x
                for kind, master in row_cells:
                    out.write(f"{island}\t{tag}\tspare_{island}_{kind}\t{master}\t"
                              f"{cursor:.3f}\t{row.y:.3f}\t{row.orient}\t{clock}\n")
                    placed.append((kind, cursor + widths[master] / 2, row.y + row.height / 2))
                    cursor += widths[master]
            for row in rows[max(0, first - 1):first + len(dealt) + 1]:
                row.block(x - arguments.spacing, x + width + arguments.spacing)
            if reach is not None:
                reach.add(placed)
            print(f"island {island}: {tag} at ({anchor_x:.1f}, {anchor_y:.1f}), "
                  f"{len(dealt)} rows of {width:.2f} um at ({x:.2f}, {rows[first].y:.2f}), {distance:.1f} um off"
                  + (f", clock {clock}" if clock != "-" else ""))
            number += 1


if __name__ == "__main__":
    main()
