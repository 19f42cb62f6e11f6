#!/usr/bin/env python3
# =============================================================================
# integration_figures.py : figures of the integration notes from a build
# =============================================================================
"""Read the routed layouts, the sign-off reports, the project's checks and the
hand-off of one build folder and print the figures that the integration notes
give: outlines, pin places, scan mouths and chains, clock insertion and
arrivals, the arrivals and credits written into the stand-alone constraint
files, the port slack of each interface by mode and corner, the supply
straps, IR drop, power and the slice placement.

Every figure is read from a file of the build. A missing file, a missing
report section or a line that does not parse stops the script with an error,
so no figure is ever left out or zero by default.

Usage: python3 doc/integration_figures.py BUILD [--out FILE] [--source TEXT]

It reads only; no stage of the build reads what it writes.
"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "checks"))
import layout_files  # noqa: E402

TOP = "esker_trf"
TILE = "refit_tile"
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODES = ("func", "shift")

# Pin groups of the top, as the integration notes list them.
TOP_PIN_GROUPS = (
    ("s_axis_*", re.compile(r"s_axis_")),
    ("m_axis_*", re.compile(r"m_axis_")),
    ("clk", re.compile(r"clk$")),
    ("rst_n, ctrl_rst_n, ctrl_clk_o", re.compile(r"(rst_n|ctrl_rst_n|ctrl_clk_o)$")),
    ("s_axil_*", re.compile(r"s_axil_")),
    ("scan_en, test_mode", re.compile(r"(scan_en|test_mode)$")),
    ("scan_in, scan_out", re.compile(r"scan_(in|out)\[")),
)

# Interfaces for the port slack tables.
INTERFACES = {
    TOP: (
        ("s_axis_*", re.compile(r"s_axis_")),
        ("m_axis_*", re.compile(r"m_axis_")),
        ("s_axil_*", re.compile(r"s_axil_")),
        ("scan_*, test_mode", re.compile(r"(scan_|test_mode)")),
        ("rst_n, ctrl_rst_n", re.compile(r"(rst_n|ctrl_rst_n)$")),
    ),
    TILE: (
        ("trk_*", re.compile(r"trk_")),
        ("res_*", re.compile(r"res_")),
        ("cfg_*, tload_*", re.compile(r"(cfg_|tload_)")),
        ("bank_*, mtab_*", re.compile(r"(bank_|mtab_)")),
        ("scan_*, test_mode", re.compile(r"(scan_|test_mode)")),
        ("rst_n", re.compile(r"rst_n$")),
    ),
}
# Ports that no interface takes: the clock pins, which the table leaves out.
UNGROUPED = {TOP: {"clk", "ctrl_clk_o"}, TILE: {"clk"}}


class FigureError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise FigureError(f"missing file {path}")
    return path


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
def read_def_pins(path):
    """Return (die, {pin: (layer, x, y)}, {supply: [(layer, x0, y0, x1, y1)]})."""
    text = need(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise FigureError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die = tuple(int(v) / scale for v in die.groups())
    pins, supplies = {}, {}
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        raise FigureError(f"{path}: {len(entries)} pins read, {section.group(1)} declared")
    for entry in entries:
        name = entry.split()[0]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            raise FigureError(f"{path}: pin {name} has no place")
        px, py = int(place.group(1)), int(place.group(2))
        if "+ SPECIAL" in entry:
            supplies[name] = [
                (layer, (px + int(a)) / scale, (py + int(b)) / scale,
                 (px + int(c)) / scale, (py + int(d)) / scale)
                for layer, a, b, c, d in layers
            ]
            continue
        if len(layers) != 1:
            raise FigureError(f"{path}: pin {name} has {len(layers)} shapes")
        pins[name] = (layers[0][0], px / scale, py / scale)
    return die, pins, supplies


def edge_of(die, x, y):
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def top_pins(build):
    die, pins, supplies = read_def_pins(build / "top" / f"{TOP}.final.def")
    rows, taken = [], set()
    for label, pattern in TOP_PIN_GROUPS:
        names = [n for n in pins if pattern.match(n) and n not in taken]
        if not names:
            raise FigureError(f"top pin group {label} matches no pin")
        taken.update(names)
        edges = {edge_of(die, pins[n][1], pins[n][2]) for n in names}
        layers = {pins[n][0] for n in names}
        if len(edges) != 1 or len(layers) != 1:
            raise FigureError(f"top pin group {label} spans edges {edges} or layers {layers}")
        edge = edges.pop()
        axis = 2 if edge in ("west", "east") else 1
        values = [pins[n][axis] for n in names]
        rows.append((label, f"{edge}, {layers.pop()}", len(names),
                     f"{'y' if axis == 2 else 'x'} = {min(values):.1f} to {max(values):.1f} um"))
    left = sorted(set(pins) - taken)
    if left:
        raise FigureError(f"top pins in no group: {left[:5]}")
    return die, pins, supplies, rows


def scan_mouths(pins, gap=20.0):
    """Group the scan pins on the south edge into mouths by their x places."""
    chains = {}
    for name, (layer, x, y) in pins.items():
        m = re.match(r"scan_(in|out)\[(\d+)\]$", name)
        if m:
            chains.setdefault(int(m.group(2)), []).append(x)
    if not chains:
        raise FigureError("no scan pins at the top")
    order = sorted((x, chain) for chain, xs in chains.items() for x in xs)
    mouths = [[order[0]]]
    for item in order[1:]:
        if item[0] - mouths[-1][-1][0] > gap:
            mouths.append([])
        mouths[-1].append(item)
    rows = []
    for mouth in mouths:
        xs = [x for x, _ in mouth]
        members = sorted({c for _, c in mouth})
        rows.append((min(xs), max(xs), members))
    for chain, xs in chains.items():
        homes = [i for i, (_, _, members) in enumerate(rows) if chain in members]
        if len(homes) != 1:
            raise FigureError(f"scan chain {chain} has pins in {len(homes)} mouths")
    return rows


def ranges(numbers):
    numbers = sorted(numbers)
    out, start, prev = [], numbers[0], numbers[0]
    for n in numbers[1:] + [None]:
        if n is not None and n == prev + 1:
            prev = n
            continue
        out.append(f"{start}" if start == prev else f"{start} to {prev}")
        if n is not None:
            start = prev = n
    return ", ".join(out)


def straps(supplies, layer, axis):
    """Strap widths and centres of each supply net on one layer."""
    rows = []
    for net in sorted(supplies):
        by_width = {}
        for lay, x0, y0, x1, y1 in supplies[net]:
            if lay != layer:
                continue
            width = round((x1 - x0) if axis == "x" else (y1 - y0), 3)
            centre = round((x0 + x1) / 2 if axis == "x" else (y0 + y1) / 2, 3)
            by_width.setdefault(width, []).append(centre)
        if not by_width:
            raise FigureError(f"supply {net} has no strap on {layer}")
        for width, centres in sorted(by_width.items(), reverse=True):
            centres.sort()
            pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            rows.append((net, width, centres[0], centres[-1], pitches, len(centres)))
    return rows


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
def signoff_report(build, design):
    path = need(build / "signoff" / design / "report.json")
    return json.loads(path.read_text())


def item_text(report, check, item):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == item:
            return entry["text"]
    raise FigureError(f"{report['name']}: check {check} has no item {item}")


def own_figures(build):
    path = need(build / "checks" / "figures.tsv")
    figures, rows = {}, []
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("check\t"):
        raise FigureError(f"{path}: no header")
    for line in lines[1:]:
        cells = line.split("\t")
        if len(cells) < 7:
            raise FigureError(f"{path}: unparsed line {line!r}")
        figures[cells[3]] = (cells[4], cells[5], cells[6])
        rows.append((cells[0], cells[3], cells[4], cells[5], cells[6]))
    if not rows:
        raise FigureError(f"{path}: no figure")
    return figures, rows


def insertion_lines(build):
    path = need(build / "checks" / "clock_insertion.rpt")
    text = path.read_text()
    found = {}
    for key, pattern in (
        ("earliest_func", r"func_SS: earliest (\S+) at ([\d.]+) ps, latest (\S+) at ([\d.]+) ps"),
        ("core_func", r"func_SS clk: .*latest (\S+) at ([\d.]+) ps"),
        ("divided_func", r"func_SS ctrl_clk: .*latest (\S+) at ([\d.]+) ps"),
    ):
        m = re.search(pattern, text)
        if not m:
            raise FigureError(f"{path}: no line for {key}")
        found[key] = m.groups()
    return found


def chain_lengths(build, folder):
    path = need(build / "checks" / folder / "chains.tsv")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("chain\tlength"):
        raise FigureError(f"{path}: no header")
    lengths = {}
    for line in lines[1:]:
        cells = line.split("\t")
        if len(cells) < 2 or not cells[0].isdigit() or not cells[1].isdigit():
            raise FigureError(f"{path}: unparsed line {line!r}")
        lengths[int(cells[0])] = int(cells[1])
    return lengths


HEADER_ARRIVAL = re.compile(r"^#\s+(.*?)\s{2,}(?:([\d.-]+)\s+([\d.-]+)\s+)?([\d.-]+)\s*$")
HEADER_CREDIT = re.compile(r"credit of its path, ([\d.-]+) to ([\d.-]+) ps")


def sdc_header(path):
    lines = need(path).read_text().splitlines()[:12]
    rows, credit = {}, None
    for line in lines:
        if line.startswith("#   "):
            m = HEADER_ARRIVAL.match(line)
            if not m:
                raise FigureError(f"{path}: unparsed header line {line!r}")
            label = m.group(1)
            key = ("reference" if "budget reference" in label else
                   "mean" if "mean over" in label else
                   "ctrl_clk_o" if label.startswith("ctrl_clk_o") else None)
            if key is None:
                raise FigureError(f"{path}: unknown header line {line!r}")
            rows[key] = (m.group(2), m.group(3), m.group(4), label)
        m = HEADER_CREDIT.search(line)
        if m:
            credit = (float(m.group(1)), float(m.group(2)))
    if "reference" not in rows or "mean" not in rows or credit is None:
        raise FigureError(f"{path}: header lacks the reference, mean or credit line")
    return rows, credit


def port_slacks(path, design):
    lines = need(path).read_text().splitlines()
    if not lines or lines[0] != "port\tdirection\tsetup_ps\thold_ps":
        raise FigureError(f"{path}: unexpected header")
    groups = {label: {"ports": 0, "setup": None, "hold": None, "unconstrained": 0}
              for label, _ in INTERFACES[design]}
    for line in lines[1:]:
        cells = line.split("\t")
        if len(cells) != 4:
            raise FigureError(f"{path}: unparsed line {line!r}")
        port = cells[0]
        label = next((lab for lab, pat in INTERFACES[design] if pat.match(port)), None)
        if label is None:
            if port.split("[")[0] in UNGROUPED[design]:
                continue
            raise FigureError(f"{path}: port {port} in no interface")
        group = groups[label]
        group["ports"] += 1
        values = []
        for key, cell in (("setup", cells[2]), ("hold", cells[3])):
            if cell == "none":
                values.append(None)
                continue
            value = float(cell)
            values.append(value)
            if group[key] is None or value < group[key]:
                group[key] = value
        if values == [None, None]:
            group["unconstrained"] += 1
    for label, group in groups.items():
        if not group["ports"]:
            raise FigureError(f"{path}: interface {label} has no port")
    return groups


def compare_line(path):
    summary = re.compile(r"(\S+): (\d+) ports, (\d+) slacks compared, worst difference ([\d.]+) ps.*\b(PASS|FAIL)$")
    found = [m for m in map(summary.match, need(path).read_text().splitlines()) if m]
    if len(found) != 1:
        raise FigureError(f"{path}: {len(found)} summary lines")
    return found[0].groups()


# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
SPARE = re.compile(r"^spare_(\d+)_([a-z]+[0-9]*)_(\d+)$")
DIVIDED_ROOT = "u_clock_divider.u_select"


def spare_islands(path):
    """Spares of a final DEF by island: centre, kinds and the clock root of
    the island's flop, traced back through buffers, inverters and clock gates."""
    design = layout_files.read_def(str(need(path)), nets=True)
    masters = {layout_files.plain_name(c.name): c.master for c in design.components}
    places = {layout_files.plain_name(c.name): (c.x, c.y) for c in design.components}
    net_of, driver_of = {}, {}
    for net in design.nets:
        for instance, pin in net.pins:
            if instance == "PIN":
                if pin in ("clk",):
                    driver_of[net.name] = ("PIN", pin)
                continue
            name = layout_files.plain_name(instance)
            net_of[(name, pin)] = net.name
            if pin in ("Y", "GCLK"):
                driver_of[net.name] = (name, pin)

    def root(net):
        for _ in range(64):
            if net not in driver_of:
                raise FigureError(f"{path}: clock net {net} has no driver")
            name, pin = driver_of[net]
            if name == "PIN":
                return pin
            if name == DIVIDED_ROOT:
                return "ctrl_clk"
            master = masters[name]
            if master.startswith("ICG"):
                net = net_of[(name, "CLK")]
            elif master.startswith(("BUF", "INV", "CKINV", "HB")):
                net = net_of[(name, "A")]
            else:
                raise FigureError(f"{path}: clock of a spare flop passes {name} ({master})")
        raise FigureError(f"{path}: clock trace from {net} does not end")

    islands = {}
    for name, master in masters.items():
        match = SPARE.match(name)
        if not match:
            continue
        island = islands.setdefault(match.group(1), {"kinds": {}, "points": [], "clock": None})
        kind = match.group(2)
        island["kinds"][kind] = island["kinds"].get(kind, 0) + 1
        island["points"].append(places[name])
        if kind == "flop":
            island["clock"] = root(net_of[(name, "CLK")])
    if not islands:
        raise FigureError(f"{path}: no spare cells")
    return islands


def spare_rows(islands):
    """Islands grouped by kinds and clock: count, islands, kinds."""
    rows = []
    groups = {}
    for number in sorted(islands):
        island = islands[number]
        if island["clock"] is None:
            raise FigureError(f"island {number} has no spare flop")
        key = (tuple(sorted(island["kinds"].items())), island["clock"])
        groups.setdefault(key, []).append(int(number))
    for (kinds, clock), numbers in groups.items():
        spares = [(kind, count) for kind, count in kinds if kind not in ("tielo", "tiehi")]
        rows.append((ranges(numbers), len(numbers), sum(count for _, count in spares), clock,
                     ", ".join(f"{kind} {count}" for kind, count in spares)))
    return rows


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def table(out, header, rows):
    cells = [header] + [[str(c) for c in row] for row in rows]
    widths = [max(len(r[i]) for r in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out.append(rule)
    out.append("  ".join(c.ljust(w) for c, w in zip(header, widths)).rstrip())
    out.append(rule)
    for row in cells[1:]:
        out.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(rule)
    out.append("")


def ps(value):
    return "none" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--source", default="", help="the run that made the build, for the header")
    args = parser.parse_args()
    build = args.build
    out = [
        ".. Generated by doc/integration_figures.py from one build folder; do not edit.",
    ] + ([f".. Build: {args.source}"] if args.source else []) + [
        "",
    ]
    try:
        top_report = signoff_report(build, TOP)
        tile_report = signoff_report(build, TILE)
        figures, own_rows = own_figures(build)

        out.append("Verdicts")
        out.append("--------")
        table(out, ["Level", "Verdict", "Release bars"],
              [(r["name"], r["verdict"], r["release"]) for r in (tile_report, top_report)])

        out.append("Outlines")
        out.append("--------")
        rows = []
        for report in (tile_report, top_report):
            f = report["figures"]
            rows.append((report["name"], f"{f['die_width_um']:.3f} x {f['die_height_um']:.3f} um",
                         f"{f['die_area_um2']:,.0f} um2", f"{f['placed_cells']:,}"))
        table(out, ["Level", "Outline", "Area", "Placed cells"], rows)
        value, bound, verdict = figures["utilization_pct"]
        out.append(f"Tile core utilization {value}% ({bound}, {verdict})")
        out.append("")

        die, pins, supplies, rows = top_pins(build)
        out.append("Top pins")
        out.append("--------")
        table(out, ["Pins", "Edge, layer", "Count", "Place"], rows)

        out.append("Scan mouths")
        out.append("-----------")
        table(out, ["x (um)", "Chains"],
              [(f"{lo:.1f} to {hi:.1f}", ranges(members)) for lo, hi, members in scan_mouths(pins)])

        top_chains = chain_lengths(build, "scan_top")
        tile_chains = chain_lengths(build, "scan_tile")
        out.append("Scan chains")
        out.append("-----------")
        table(out, ["Chains", "Flops"],
              [("tile, 0 to 3", ", ".join(str(tile_chains[c]) for c in sorted(tile_chains)))]
              + [(str(c), str(top_chains[c])) for c in sorted(top_chains) if c >= 32])

        out.append("Clock insertion, SS")
        out.append("-------------------")
        found = insertion_lines(build)
        f = top_report["figures"]
        tile_mean = float(need(build / "tile" / f"{TILE}.insertion").read_text().split()[0])
        skew_item = item_text(top_report, "clocks", "port_skew/func/SS/clk")
        rows = [
            ("clk to any core flop or SRAM, flat", figures["clock_insertion_func_SS_ps"][0],
             figures["clock_insertion_func_SS_ps"][1], found["core_func"][0]),
            ("ctrl_clk to any control flop, flat", figures["clock_insertion_divided_func_SS_ps"][0],
             figures["clock_insertion_divided_func_SS_ps"][1], found["divided_func"][0]),
            ("earliest sink, flat", found["earliest_func"][1], "", found["earliest_func"][0]),
            ("clk, mean at the top's own registers (sign-off)",
             f"{f['clock_arrival_clk_func_SS_ns'] * 1000:.1f}", "", ""),
            ("ctrl_clk, mean at the control registers (sign-off)",
             f"{f['clock_arrival_ctrl_clk_func_SS_ns'] * 1000:.1f}", "", ""),
            ("clk, mean in a tile from its clock pin", f"{tile_mean:.1f}", "", f"{TILE}.insertion"),
            ("skew across the hierarchy, flat, func", figures["clock_skew_func_SS_ps"][0],
             figures["clock_skew_func_SS_ps"][1], ""),
            ("skew across the hierarchy, flat, shift", figures["clock_skew_shift_SS_ps"][0],
             figures["clock_skew_shift_SS_ps"][1], ""),
            ("skew inside a tile, flat", figures["clock_skew_block_func_SS_ps"][0],
             figures["clock_skew_block_func_SS_ps"][1], ""),
            ("clock slew, SS and FF", f"{figures['clock_slew_func_SS_ps'][0]} and "
             f"{figures['clock_slew_func_FF_ps'][0]}", figures["clock_slew_func_SS_ps"][1], ""),
        ]
        table(out, ["Quantity", "ps", "Limit", "Pin"], rows)
        out.append(f"Top port registers (sign-off clocks check): {skew_item}")
        try:
            out.append("Top port registers, ctrl_clk: "
                       + item_text(top_report, "clocks", "port_skew/func/SS/ctrl_clk"))
        except FigureError as error:
            out.append(f"Top port registers, ctrl_clk: {error}")
        out.append("Tile port registers: " + item_text(tile_report, "clocks", "port_skew/func/SS/clk"))
        out.append("")

        out.append("Written constraint files: arrivals (early, late, midway) and credits, ps")
        out.append("------------------------------------------------------------------------")
        rows = []
        for design in (TOP, TILE):
            for mode in MODES:
                for corner, label in CORNERS:
                    header, credit = sdc_header(build / "handoff" / design / f"{design}.{mode}.{corner}.sdc")
                    ref = header["reference"]
                    clk_o = header.get("ctrl_clk_o")
                    rows.append((design, mode, label, f"{ref[0]}, {ref[1]}", header["mean"][2],
                                 f"{clk_o[0]}, {clk_o[1]}" if clk_o else "",
                                 f"{credit[0]:.1f} to {credit[1]:.1f}",
                                 ref[3].split(" at ")[1].split(" (")[0]))
        table(out, ["Level", "Mode", "Corner", "clk at reference", "clk mean",
                    "ctrl_clk_o at pin", "Output credit", "Reference register"], rows)

        out.append("Written constraint files: comparison with the project's constraints")
        out.append("--------------------------------------------------------------------")
        rows = []
        for design in (TILE, TOP):
            for mode in MODES:
                for corner, label in CORNERS:
                    name, ports, slacks, diff, verdict = compare_line(
                        build / "handoff_sdc" / f"{design}.{mode}.{corner}" / "compare.rpt")
                    rows.append((design, mode, label, ports, slacks, diff, verdict))
        table(out, ["Level", "Mode", "Corner", "Ports", "Slacks", "Worst difference ps", "Verdict"], rows)

        for design in (TOP, TILE):
            title = f"Port slack by interface, {design} (written constraints; setup, hold, ps)"
            out.append(title)
            out.append("-" * len(title))
            rows = []
            for label, _ in INTERFACES[design]:
                row = [label]
                for mode in MODES:
                    for corner, clabel in CORNERS:
                        groups = port_slacks(
                            build / "handoff_sdc" / f"{design}.{mode}.{corner}" / "handoff.tsv", design)
                        g = groups[label]
                        row.append(f"{ps(g['setup'])} / {ps(g['hold'])}")
                        ports = g["ports"]
                        unconstrained = g["unconstrained"]
                row[1:1] = [str(ports), str(unconstrained)]
                rows.append(row)
            table(out, ["Interface", "Ports", "No path"]
                  + [f"{m} {c}" for m in MODES for _, c in CORNERS], rows)

        out.append("Supply straps of the top (M9)")
        out.append("-----------------------------")
        table(out, ["Net", "Width um", "First centre", "Last centre", "Pitches", "Count"],
              [(n, w, f"{a:.1f}", f"{b:.1f}", ", ".join(f"{p:.1f}" for p in pitch), c)
               for n, w, a, b, pitch, c in straps(supplies, "M9", "x")])
        _, _, tile_supplies = read_def_pins(build / "tile" / f"{TILE}.final.def")
        out.append("Supply straps of the tile (M6)")
        out.append("------------------------------")
        table(out, ["Net", "Width um", "First centre", "Last centre", "Pitches", "Count"],
              [(n, w, f"{a:.1f}", f"{b:.1f}", ", ".join(f"{p:.1f}" for p in pitch), c)
               for n, w, a, b, pitch, c in straps(tile_supplies, "M6", "y")])

        out.append("IR drop and power")
        out.append("-----------------")
        rows = []
        for report in (top_report, tile_report):
            for net in ("VDD", "VSS"):
                rows.append((report["name"], f"drop/{net}", item_text(report, "ir", f"drop/{net}")))
            rows.append((report["name"], "power", item_text(report, "power", "total")))
        table(out, ["Level", "Item", "Sign-off"], rows)
        f = top_report["figures"]
        out.append(f"Top: macro power {f['macro_power_mw']:.1f} mW (tiles and SRAMs), "
                   f"top cells {f['power_mw'] - f['macro_power_mw']:.1f} mW, "
                   f"total {f['power_mw']:.1f} mW")
        out.append("")

        out.append("Sign-off items and notes")
        out.append("------------------------")
        rows = []
        for report in (tile_report, top_report):
            for check in ("drc", "lvs"):
                for entry in report["checks"][check]["items"]:
                    rows.append((report["name"], f"{check} {entry['name']}", entry["text"]))
                for note in report["checks"][check]["notes"]:
                    rows.append((report["name"], f"{check} note", note))
            rows.append((report["name"], "clocks slew/func/TT",
                         item_text(report, "clocks", "slew/func/TT")))
        table(out, ["Level", "Item", "Text"], rows)
        out.append("Changed budget: " + compare_line(
            build / "handoff_sdc" / "changed_budget" / "compare.rpt")[3] + " ps, "
            + compare_line(build / "handoff_sdc" / "changed_budget" / "compare.rpt")[4])
        out.append("")

        out.append("Slice placement")
        out.append("---------------")
        out.append("::")
        out.append("")
        out.extend("    " + line for line in
                   need(build / "checks" / "slice_check.rpt").read_text().strip().splitlines())
        out.append("")

        for design, path in ((TILE, build / "tile" / f"{TILE}.final.def"),
                             (TOP, build / "top" / f"{TOP}.final.def")):
            title = f"Spare cells, {design} (final DEF)"
            out.append(title)
            out.append("-" * len(title))
            islands = spare_islands(path)
            table(out, ["Islands", "Count", "Spares each", "Flop clock", "Spares in each island"],
                  spare_rows(islands))

        out.append("Own checks")
        out.append("----------")
        table(out, ["Check", "Figure", "Value", "Bound", "Verdict"], own_rows)
    except (FigureError, KeyError, ValueError, IndexError) as error:
        print(f"integration_figures: {error!r}", file=sys.stderr)
        return 1
    # Reports name the build folder by its real path: give it as build/.
    text = ("\n".join(out) + "\n").replace(str(build.resolve()), "build")
    if args.out:
        args.out.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
