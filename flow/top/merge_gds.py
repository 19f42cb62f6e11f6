#!/usr/bin/env python3
# =============================================================================
# merge_gds.py : routed top, tiles, SRAMs and cells into one GDS
# =============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

METAL_LAYERS = [19, 20, 30, 40, 50, 60, 70, 80, 90]
DRAWN = 0
PIN = 251


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
    return names


def copy_shapes(source_layout, source_cell, target_layout, target_cell):
    scale = db.ICplxTrans(source_layout.dbu / target_layout.dbu)
    for index in source_layout.layer_indexes():
        shapes = source_cell.shapes(index)
        if shapes.is_empty():
            continue
        target = target_layout.layer(source_layout.get_info(index))
        target_cell.shapes(target).insert(shapes, scale)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--block-lef", nargs="+", required=True, help="LEF of the hardened blocks and SRAMs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS of the standard cells")
    parser.add_argument("--blocks", nargs="+", required=True, help="GDS of the hardened blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Routed top from its DEF, with the LEF files by full path, because the
    # reader takes them relative to the DEF's folder, and a via or block that
    # is not found there is only warned about. A block left without its LEF
    # is placed by a guess of its size, which puts mirrored copies off their
    # place.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef + args.block_lef]
    options.lefdef_config.macro_resolution_mode = 1
    routed = db.Layout()
    routed.read(args.def_file, options)
    routed_top = routed.cell(args.top)
    if routed_top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # Cell layouts first, then the blocks, whose copies of the same cells
    # are skipped.
    merged = db.Layout()
    merged.dbu = technology.dbu
    for path in args.cells:
        merged.read(path)
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.blocks:
        merged.read(path, block_options)
    top = merged.create_cell(args.top)

    copy_shapes(routed, routed_top, merged, top)

    # Placed cells and blocks take their own layout. A macro of the LEF files
    # that no GDS draws, as the kit's SRAMs, stays an empty cell of its name,
    # and vias are copied from the DEF as they are.
    standard_cells = lef_macros(args.lef[1:])
    block_cells = lef_macros(args.block_lef)
    missing = set()
    empty = set()
    copied = {}
    placed = 0
    for instance in routed_top.each_inst():
        name = routed.cell(instance.cell_index).name
        target = merged.cell(name)
        if name in standard_cells:
            if target is None:
                missing.add(name)
                continue
        elif name in block_cells:
            if target is None:
                target = merged.create_cell(name)
                empty.add(name)
        elif name not in copied:
            source = routed.cell(instance.cell_index)
            if not source.is_leaf():
                sys.exit(f"{name} is not a leaf cell")
            target = merged.create_cell(f"{args.top}_{name}")
            copy_shapes(routed, source, merged, target)
            copied[name] = target
        else:
            target = copied[name]
        top.insert(db.DCellInstArray(target.cell_index(), instance.dcplx_trans))
        placed += 1
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing))}")

    # The top's pins are drawn on the pin datatype only. They are copied to
    # the drawn datatype, so that the rule deck and the level above see the
    # metal.
    pins = 0
    for layer in METAL_LAYERS:
        source = merged.find_layer(layer, PIN)
        if source is None:
            continue
        drawn = merged.layer(layer, DRAWN)
        top.shapes(drawn).insert(top.shapes(source))
        pins += top.shapes(source).size()

    # Cells of the kit that nothing places
    for cell in list(merged.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            merged.prune_cell(cell.cell_index(), -1)

    merged.write(args.out)
    print(f"{args.out}: {placed} instances, {len(copied)} via cells, {pins} pin shapes copied to datatype {DRAWN}")
    if empty:
        print(f"macros without layout, left empty: {' '.join(sorted(empty))}")


if __name__ == "__main__":
    main()
