#!/usr/bin/env python3
# =============================================================================
# recovery_figures.py : two builds' area, power and timing side by side
# =============================================================================
"""Print one reStructuredText table that sets the figures of two build
folders side by side: cells and area, cells by origin and spares by kind,
utilization and SLVT share, power, IR drop, wire
length, sign-off and flat timing, and the clock's insertion, skew and slew.

Usage: python3 doc/recovery_figures.py BEFORE AFTER --names N1 N2 --runs R1 R2 [--out FILE]

Each build folder must hold signoff/LEVEL/report.json for both levels,
checks/figures.tsv and the final DEF of each level. A missing file or figure
stops the script with an error. It reads only.
"""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import cell_kinds  # noqa: E402

TILE = "refit_tile"
TOP = "esker_trf"
TILES = 8


class FigureError(Exception):
    pass


def load_build(folder):
    folder = Path(folder)
    build = {"reports": {}, "checks": {}, "kinds": {}, "spares": {}}
    for level in (TILE, TOP):
        path = folder / "signoff" / level / "report.json"
        if not path.is_file():
            raise FigureError(f"missing {path}")
        report = json.loads(path.read_text())
        build["reports"][level] = report.get("figures", {})
        build["verdict_" + level] = report.get("verdict")
    path = folder / "checks" / "figures.tsv"
    if not path.is_file():
        raise FigureError(f"missing {path}")
    for line in path.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) < 5:
            raise FigureError(f"{path}: unparsed line {line!r}")
        build["checks"][fields[3]] = float(fields[4])
    for level, name in ((TILE, "tile/refit_tile.final.def"), (TOP, "top/esker_trf.final.def")):
        path = folder / name
        if not path.is_file():
            raise FigureError(f"missing {path}")
        build["kinds"][level] = cell_kinds.count(path)
        build["spares"][level] = cell_kinds.spare_kinds(path)
    return build


def figure(build, level, key):
    figures = build["reports"][level]
    if key not in figures:
        raise FigureError(f"{level} report has no {key}")
    return float(figures[key])


def check(build, key):
    if key not in build["checks"]:
        raise FigureError(f"checks/figures.tsv has no {key}")
    return build["checks"][key]


def kind(build, level, name):
    return build["kinds"][level][name]


def own_cells(build, level):
    return sum(value for key, value in build["kinds"][level].items() if key != "physical")


def rows(build):
    """(label, value, format) for one build."""
    tile_cells = figure(build, TILE, "placed_cells")
    top_cells = figure(build, TOP, "placed_cells")
    tile_area = figure(build, TILE, "cell_area_um2")
    top_area = figure(build, TOP, "cell_area_um2")
    listed = [
        ("Placed cells, tile", tile_cells, "{:,.0f}"),
        ("Placed cells, top", top_cells, "{:,.0f}"),
        ("Placed cells, flat", TILES * tile_cells + top_cells, "{:,.0f}"),
        ("Cell area, tile, um2", tile_area, "{:,.1f}"),
        ("Cell area, top, um2", top_area, "{:,.1f}"),
        ("Cell area, flat, um2", TILES * tile_area + top_area, "{:,.1f}"),
    ]
    for level, label in ((TILE, "tile"), (TOP, "top")):
        for name, text in (("hold", "Hold buffers"), ("setup repair", "Setup repair cells"),
                           ("slew and load repair", "Slew and load repair cells"),
                           ("port buffers", "Port buffers"), ("clock", "Clock tree cells"),
                           ("spares", "Spare cells"), ("spare ties", "Spare tie cells")):
            listed.append((f"{text}, {label}", kind(build, level, name), "{:,.0f}"))
        listed.append((f"Cells without fill, {label}", own_cells(build, level), "{:,.0f}"))
        spares = build["spares"][level]
        listed.append((f"Spare cells by kind, {label}",
                       ", ".join(f"{name} {spares[name]}" for name in sorted(spares)) or "none", "{}"))
    listed += [
        ("Hold buffers, flat", TILES * kind(build, TILE, "hold") + kind(build, TOP, "hold"), "{:,.0f}"),
        ("Tile utilization, %", check(build, "utilization_pct"), "{:.1f}"),
        ("SLVT share, tile, %", check(build, "slvt_share_refit_tile_pct"), "{:.1f}"),
        ("SLVT share, top, %", check(build, "slvt_share_esker_trf_pct"), "{:.1f}"),
        ("Leakage power at TT, tile, mW", figure(build, TILE, "leakage_power_mw"), "{:.3f}"),
        ("Total power at TT, tile, mW", figure(build, TILE, "power_mw"), "{:.2f}"),
        ("Leakage power at TT, top's own cells, mW", figure(build, TOP, "leakage_power_mw"), "{:.3f}"),
        ("Total power at TT, block, mW (estimate)", figure(build, TOP, "power_mw"), "{:.1f}"),
        ("Static IR drop, tile, %", figure(build, TILE, "ir_drop_pct"), "{:.2f}"),
        ("Static IR drop, top, %", figure(build, TOP, "ir_drop_pct"), "{:.2f}"),
        ("Wire length, tile, um", figure(build, TILE, "wire_length_um"), "{:,.0f}"),
        ("Wire length, top, um", figure(build, TOP, "wire_length_um"), "{:,.0f}"),
        ("Sign-off setup, tile, SS, ps", 1000 * figure(build, TILE, "setup_slack_ns"), "{:+.1f}"),
        ("Sign-off hold, tile, FF, ps", 1000 * figure(build, TILE, "hold_slack_ns"), "{:+.1f}"),
        ("Sign-off setup, top, SS, ps", 1000 * figure(build, TOP, "setup_slack_ns"), "{:+.1f}"),
        ("Sign-off hold, top, FF, ps", 1000 * figure(build, TOP, "hold_slack_ns"), "{:+.1f}"),
        ("Flat setup, func SS, ps", check(build, "setup_wns_func_SS_ps"), "{:+.1f}"),
        ("Flat hold, func FF, ps", check(build, "hold_wns_func_FF_ps"), "{:+.1f}"),
        ("Flat hold, shift FF, ps", check(build, "hold_wns_shift_FF_ps"), "{:+.1f}"),
        ("Flat hold, func SS, ps", check(build, "hold_wns_func_SS_ps"), "{:+.1f}"),
        ("Insertion, core, func SS, ps", check(build, "clock_insertion_func_SS_ps"), "{:.1f}"),
        ("Insertion, divided, func SS, ps", check(build, "clock_insertion_divided_func_SS_ps"), "{:.1f}"),
        ("Skew across levels, func SS, ps", check(build, "clock_skew_func_SS_ps"), "{:.1f}"),
        ("Skew across levels, shift SS, ps", check(build, "clock_skew_shift_SS_ps"), "{:.1f}"),
        ("Skew inside a tile, ps", check(build, "clock_skew_block_func_SS_ps"), "{:.1f}"),
        ("Clock-path slew, SS, ps", max(check(build, "clock_slew_func_SS_ps"),
                                       check(build, "clock_slew_shift_SS_ps")), "{:.1f}"),
        ("Clock-path slew, FF, ps", max(check(build, "clock_slew_func_FF_ps"),
                                       check(build, "clock_slew_shift_FF_ps")), "{:.1f}"),
    ]
    return listed


def table(before, after, names, runs):
    first, second = rows(before), rows(after)
    header = ("Figure", f"{names[0]} ({runs[0]})", f"{names[1]} ({runs[1]})")
    lines = [(label, fmt.format(a), fmt.format(b)) for (label, a, fmt), (_, b, _) in zip(first, second)]
    widths = [max(len(row[index]) for row in lines + [header]) for index in range(3)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in lines]
    out.append(rule)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", nargs=2, required=True)
    parser.add_argument("--runs", nargs=2, required=True)
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        text = table(load_build(args.before), load_build(args.after), args.names, args.runs)
    except (OSError, FigureError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    header = (".. Generated by doc/recovery_figures.py; do not edit.\n"
              f".. Builds: {args.names[0]} ({args.runs[0]}) and {args.names[1]} ({args.runs[1]})\n\n")
    if args.out:
        Path(args.out).write_text(header + text)
    else:
        sys.stdout.write(header + text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
