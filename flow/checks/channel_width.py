#!/usr/bin/env python3
# =============================================================================
# channel_width.py : channels between the tiles of each row
# =============================================================================

import argparse

from figures import CheckError, Figures, run
from layout_files import footprint, plain_name, read_def, read_lef


def main():
    parser = argparse.ArgumentParser(description="Width of the plain channels between tiles of a row.")
    parser.add_argument("--def", dest="def_file", required=True, help="top level DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that hold the tile's abstract")
    parser.add_argument("--block", required=True, help="master of the tiles")
    parser.add_argument("--count", type=int, required=True, help="tiles expected")
    parser.add_argument("--limit", type=float, required=True, help="um")
    arguments = parser.parse_args()

    library = read_lef(arguments.lef)
    master = library.master(arguments.block)
    design = read_def(arguments.def_file)
    tiles = []
    for component in design.components:
        if component.master != arguments.block:
            continue
        if component.status == "UNPLACED":
            raise CheckError(f"tile {component.name} is not placed")
        tiles.append((plain_name(component.name), footprint(component, master)))
    if len(tiles) != arguments.count:
        raise CheckError(f"{arguments.def_file} has {len(tiles)} instances of {arguments.block}, "
                         f"not {arguments.count}")

    # Tiles whose spans overlap in y share a row.
    rows = []
    for tile in sorted(tiles, key=lambda tile: tile[1][1]):
        for row in rows:
            if tile[1][1] < row[0][1][3] and row[0][1][1] < tile[1][3]:
                row.append(tile)
                break
        else:
            rows.append([tile])

    figures = Figures()
    widths = []
    for row in rows:
        row.sort(key=lambda tile: tile[1][0])
        for (west, west_box), (east, east_box) in zip(row, row[1:]):
            width = east_box[0] - west_box[2]
            widths.append(width)
            figures.note(f"{west} | {east}: {width:.3f} um")
            if width < 0:
                raise CheckError(f"tiles {west} and {east} overlap by {-width:.3f} um")
    if not widths:
        raise CheckError("no two tiles share a row")
    figures.note(f"{len(rows)} rows, {len(widths)} channels")
    figures.limit("channel_width_max_um", max(widths), arguments.limit, digits=3)
    figures.finish()


if __name__ == "__main__":
    run(main)
