#!/usr/bin/env python3
# =============================================================================
# spare_place.py : sites of the spare cell islands
# =============================================================================

import argparse
import bisect
import fnmatch
import random
import sys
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
    rows, keepouts, registers, anchors, widths = [], [], [], [], {}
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
                    registers.append((fields[1], float(fields[2]), float(fields[3])))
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
    return core, rows, keepouts, registers, anchors, widths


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
    points = [(x, y) for name, x, y in registers if fnmatch.fnmatchcase(name, pattern)]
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


def main():
    parser = argparse.ArgumentParser(description="Places islands of spare cells near their anchors.")
    parser.add_argument("--inputs", required=True, help="core, rows, keep-outs, registers, anchors, masters")
    parser.add_argument("--island", nargs="+", required=True, help="TYPE=MASTER:COUNT for each kind of cell")
    parser.add_argument("--grid", nargs=2, type=int, help="columns and lines of grid anchors")
    parser.add_argument("--cluster", nargs=2, action="append", default=[], metavar=("PATTERN", "COUNT"),
                        help="anchors at cluster centres of the matching registers")
    parser.add_argument("--radius", type=float, required=True, help="um from the anchor")
    parser.add_argument("--spacing", type=float, required=True, help="um kept between islands and keep-outs")
    parser.add_argument("--out", required=True, help="table of the spare cells")
    arguments = parser.parse_args()

    core, rows, keepouts, registers, anchors, widths = read_inputs(arguments.inputs)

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

    # Keep-outs are widened along the rows, so that an island does not
    # abut a slot or a macro halo.
    for x0, y0, x1, y1 in keepouts:
        for row in rows:
            if row.y < y1 and y0 < row.y + row.height:
                row.block(x0 - arguments.spacing, x1 + arguments.spacing)

    with open(arguments.out, "w") as out:
        out.write("island\tanchor\tname\tmaster\tx_um\ty_um\torient\n")
        for number, (tag, anchor_x, anchor_y) in enumerate(anchors):
            island = f"{number:02d}"
            site = None
            for row_count in (2, 3, 4, 1):
                rows_dealt, row_width = island_rows(cells, widths, row_count)
                found = find_site(rows, anchor_x, anchor_y, row_count, row_width, arguments.radius)
                if found and (site is None or found[0] < site[0] - 0.5):
                    site, dealt, width = found, rows_dealt, row_width
            if site is None:
                sys.exit(f"island {island} ({tag}) finds no site within {arguments.radius} um "
                         f"of ({anchor_x:.1f}, {anchor_y:.1f})")
            distance, first, x = site
            for offset, row_cells in enumerate(dealt):
                row = rows[first + offset]
                cursor = x
                for kind, master in row_cells:
                    out.write(f"{island}\t{tag}\tspare_{island}_{kind}\t{master}\t"
                              f"{cursor:.3f}\t{row.y:.3f}\t{row.orient}\n")
                    cursor += widths[master]
            for row in rows[max(0, first - 1):first + len(dealt) + 1]:
                row.block(x - arguments.spacing, x + width + arguments.spacing)
            print(f"island {island}: {tag} at ({anchor_x:.1f}, {anchor_y:.1f}), "
                  f"{len(dealt)} rows of {width:.2f} um at ({x:.2f}, {rows[first].y:.2f}), {distance:.1f} um off")


if __name__ == "__main__":
    main()
