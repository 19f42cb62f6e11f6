#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed top against its floorplan and scan targets
# =============================================================================

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

# The layout readers are imported without leaving compiled files in the tree.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from layout_files import footprint, open_text, plain_name, read_def, read_lef, statements
from figures import CheckError
from feed_points import supply_straps

CHANNEL_LIMIT = 12.0
TILES = 8
TILE_CHAINS = 4
TOP_CHAINS = range(32, 36)
SIGNAL_TOP_LAYER = "M7"
SUPPLY_TOP_LAYER = "M9"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_CELLS = re.compile(r"^(BUF|INV|HB)")
TOLERANCE = 0.002


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_settings(path):
    """Plain 'set name value' lines of the flow's settings."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match and not match.group(2).startswith(("$", "{")):
                settings[match.group(1)] = match.group(2)
    return settings


def read_pin_spans(path, master):
    """x span of each pin of one LEF macro, in its own coordinates."""
    spans = {}
    inside = pin = None
    with open_text(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == master
            elif inside and words[0] == "PIN":
                pin = words[1]
            elif inside and pin and words[0] == "RECT":
                x0, x1 = float(words[1]), float(words[3])
                low, high = spans.get(pin, (x0, x1))
                spans[pin] = (min(low, x0, x1), max(high, x0, x1))
            elif inside and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return spans


def read_special_layers(path):
    with open_text(path) as handle:
        text = handle.read()
    section = re.search(r"\bSPECIALNETS\s+\d+\s*;(.*?)END\s+SPECIALNETS", text, re.S)
    return set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section.group(1))) if section else set()


def read_pins_and_nets(path, units):
    """Placed ports (layer, x, y) and each net's connections."""
    pins, nets = {}, {}
    section = None
    with open_text(path) as lines:
        for _, tokens in statements(lines, path):
            if not tokens:
                continue
            if tokens[0] in ("PINS", "NETS") and len(tokens) == 2:
                section = tokens[0]
                continue
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] in ("PINS", "NETS"):
                section = None
                continue
            if section == "PINS" and tokens[0] == "-":
                pin = {"layer": None, "place": None, "box": None, "use": "SIGNAL"}
                shape = (0, 0, 0, 0)
                for at, token in enumerate(tokens):
                    if token == "USE":
                        pin["use"] = tokens[at + 1]
                    elif token == "LAYER":
                        pin["layer"] = tokens[at + 1]
                        shape = [int(tokens[at + index]) / units for index in (3, 4, 7, 8)]
                    elif token in ("PLACED", "FIXED", "COVER") and tokens[at + 1] == "(":
                        x, y = int(tokens[at + 2]) / units, int(tokens[at + 3]) / units
                        pin["place"] = (x, y)
                        pin["box"] = (x + shape[0], y + shape[1], x + shape[2], y + shape[3])
                pins[tokens[1]] = pin
            elif section == "NETS" and tokens[0] == "-":
                text = " ".join(tokens[2:])
                nets[tokens[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
    return pins, nets


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
class Checks:
    def __init__(self):
        self.failures = 0

    def expect(self, passed, label, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {label:<20} {detail}")
        if not passed:
            self.failures += 1


def near(a, b):
    return abs(a - b) <= TOLERANCE


def check_tiles(checks, design, library, settings):
    master = library.master(settings["tile_master"])
    tiles = {}
    for component in design.components:
        if component.master == master.name:
            tiles[plain_name(component.name)] = (component, footprint(component, master))
    names = sorted(tiles)
    checks.expect(names == [f"u_tile_{index}" for index in range(TILES)], "tiles",
                  f"{len(names)} instances of {master.name}")
    if len(names) != TILES:
        return None

    # Upper row R0 (N), lower row MX (FS), both facing the spine.
    columns = TILES // 2
    upper = [tiles[f"u_tile_{index}"] for index in range(columns)]
    lower = [tiles[f"u_tile_{index}"] for index in range(columns, TILES)]
    spine_top = min(box[1] for _, box in upper)
    spine_bottom = max(box[3] for _, box in lower)
    faults = [c.name for c, box in upper if c.orient != "N" or not near(box[1], spine_top)]
    faults += [c.name for c, box in lower if c.orient != "FS" or not near(box[3], spine_bottom)]
    faults += [c.name for c, _ in upper + lower if c.status not in ("FIXED", "COVER")]
    checks.expect(not faults, "tile orientation",
                  "upper row R0 and lower row MX, fixed, pin edges on the spine"
                  + (f"; wrong: {', '.join(faults)}" if faults else ""))

    spine = spine_top - spine_bottom
    # The spine's height is snapped to whole rows.
    target = float(settings["spine_height"])
    checks.expect(abs(spine - target) < 0.27 + TOLERANCE, "spine",
                  f"{spine:.3f} um from {spine_bottom:.3f} to {spine_top:.3f}, planned {target:.1f}")

    # Dispatch order along each row: tiles c and c+4 in column c.
    wests = [box[0] for _, box in upper]
    ordered = all(near(upper[c][1][0], lower[c][1][0]) for c in range(columns)) and wests == sorted(wests)
    checks.expect(ordered, "tile columns", f"tiles c and c+{columns} share column c, west to east")

    widths = []
    for row in (upper, lower):
        boxes = sorted(box for _, box in row)
        widths += [east[0] - west[2] for west, east in zip(boxes, boxes[1:])]
    worst = max(widths) if widths else 0.0
    checks.expect(widths and all(-TOLERANCE <= width <= CHANNEL_LIMIT + TOLERANCE for width in widths),
                  "channels", f"widest {worst:.3f} um, limit {CHANNEL_LIMIT:.1f} um")
    return {"tiles": tiles, "spine": (spine_bottom, spine_top), "head": min(wests)}


def check_memories(checks, design, library, settings, floor, tile_lef):
    tile_master = settings["tile_master"]
    spans = read_pin_spans(tile_lef, tile_master)
    memory = [span for pin, span in spans.items() if re.match(r"(bank|mtab)_", pin)]
    checks.expect(bool(memory), "memory segment", f"{len(memory)} bank_* and mtab_* pins on {tile_master}")
    if not memory:
        return
    segment = (min(low for low, _ in memory), max(high for _, high in memory))

    spine_bottom, spine_top = floor["spine"]
    faults = []
    count = 0
    for index in range(TILES):
        tile, tile_box = floor["tiles"][f"u_tile_{index}"]
        low, high = tile_box[0] + segment[0], tile_box[0] + segment[1]
        upper = index < TILES // 2
        found = {}
        for component in design.components:
            name = plain_name(component.name)
            for wrapper, master in (("u_bank", settings["bank_master"]), ("u_mtab", settings["table_master"])):
                if component.master == master and re.search(rf"(^|[./]){wrapper}_{index}[./]", name):
                    found[wrapper] = component
        if len(found) != 2:
            faults.append(f"tile {index} has {len(found)} of its 2 SRAMs")
            continue
        for wrapper, component in found.items():
            count += 1
            box = footprint(component, library.master(component.master))
            # MY (FN) turns the pin edge east, R0 (N) keeps it west.
            expected = "FN" if upper else "N"
            pin_edge = box[2] if component.orient == "FN" else box[0]
            if component.orient != expected:
                faults.append(f"{component.name} is {component.orient}, not {expected}")
            if not (spine_bottom - TOLERANCE <= box[1] and box[3] <= spine_top + TOLERANCE):
                faults.append(f"{component.name} leaves the spine")
            if not (low - TOLERANCE <= pin_edge <= high + TOLERANCE):
                faults.append(f"{component.name} pin edge at {pin_edge:.3f} is outside the segment "
                              f"{low:.3f} to {high:.3f}")
            if component.status not in ("FIXED", "COVER"):
                faults.append(f"{component.name} is not fixed")
    checks.expect(not faults and count == 2 * TILES, "macro orientation",
                  f"{count} SRAMs in the spine, pin edges facing the gap under their tile's memory pins"
                  + (f"; {'; '.join(faults[:4])}" if faults else ""))


def check_keepouts(checks, design, library, settings):
    halo = float(settings["macro_halo"])
    reach = float(settings["row_min_width"])
    blocks = []
    for component in design.components:
        master = library.masters.get(component.master)
        if master and master.kind.startswith("BLOCK"):
            blocks.append(footprint(component, master))
    faults = []
    for row in design.rows:
        width, height = library.sites[row.site]
        box = (row.x, row.y, row.x + (row.columns - 1) * row.step_x + width,
               row.y + (row.rows - 1) * row.step_y + height)
        if box[2] - box[0] < reach - TOLERANCE:
            faults.append(f"row at ({row.x:.3f}, {row.y:.3f}) is {box[2] - box[0]:.3f} um long")
        for block in blocks:
            if box[0] < block[2] + halo - TOLERANCE and block[0] - halo + TOLERANCE < box[2] \
                    and box[1] < block[3] + halo - TOLERANCE and block[1] - halo + TOLERANCE < box[3]:
                faults.append(f"row at ({row.x:.3f}, {row.y:.3f}) within {halo} um of a block")
                break
    checks.expect(not faults, "keep-outs",
                  f"{len(design.rows)} rows, none within {halo} um of a block or under {reach} um long"
                  + (f"; {faults[0]}" if faults else ""))


def check_pins(checks, design, pins, floor, settings):
    die = design.die
    spine_bottom, spine_top = floor["spine"]
    head = floor["head"]
    under_tiles = [box for _, box in floor["tiles"].values()]
    horizontal, vertical = settings["pin_layer_h"], settings["pin_layer_v"]

    def side(pin):
        x0, y0, x1, y1 = pin["box"]
        if near(x0, die[0]):
            return "west"
        if near(x1, die[2]):
            return "east"
        if near(y0, die[1]):
            return "south"
        if near(y1, die[3]):
            return "north"
        return "inside"

    groups = [
        ("input stream", r"s_axis_", "west", lambda x, y: spine_bottom <= y <= spine_top),
        ("output stream", r"m_axis_", "east", lambda x, y: spine_bottom <= y <= spine_top),
        ("control", r"(clk|rst_n|ctrl_rst_n|ctrl_clk_o|s_axil_.*)$", "south", lambda x, y: x <= head),
        ("scan", r"(scan_.*|test_mode)$", "south",
         lambda x, y: not any(box[0] < x < box[2] for box in under_tiles)),
    ]
    pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in pins.items() if pin["place"] is None]
    checks.expect(not unplaced, "pins placed", f"{len(pins)} ports" + (f"; unplaced {unplaced[:3]}" if unplaced else ""))
    for label, pattern, edge, inside in groups:
        members = {name: pin for name, pin in pins.items() if re.match(pattern, name) and pin["place"]}
        layer = horizontal if edge in ("west", "east") else vertical
        wrong = [name for name, pin in members.items()
                 if side(pin) != edge or not inside(*pin["place"]) or pin["layer"] != layer]
        checks.expect(members and not wrong, f"pins {label}",
                      f"{len(members)} on the {edge} edge on {layer}" + (f"; wrong: {wrong[:3]}" if wrong else ""))


def check_layers(checks, pins, special_layers):
    top = LAYERS.index(SIGNAL_TOP_LAYER)
    high = [name for name, pin in pins.items()
            if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and LAYERS.index(pin["layer"]) > top]
    checks.expect(not high, "signal layers", f"ports on {SIGNAL_TOP_LAYER} or below" + (f"; {high[:3]}" if high else ""))
    above = sorted(layer for layer in special_layers if LAYERS.index(layer) > top)
    checks.expect(above == ["M8", SUPPLY_TOP_LAYER], "supply layers",
                  f"mesh above {SIGNAL_TOP_LAYER} on {', '.join(above) or 'nothing'}")


def check_chains(checks, design, pins, nets):
    masters = {plain_name(component.name): component.master for component in design.components}
    loads = defaultdict(list)
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            inst = plain_name(inst)
            pin_net[(inst, pin)] = net
            loads[net].append((inst, pin))
    port_nets = {plain_name(pin): net for net, connections in nets.items()
                 for inst, pin in connections if inst == "PIN"}

    def reached(net, seen=None):
        """Scan inputs, tile pins and ports reached through buffers and inverters."""
        seen = seen or set()
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                if plain_name(pin).startswith("scan_out"):
                    found.append(("PIN", plain_name(pin)))
            elif PASS_CELLS.match(masters.get(inst, "")) and pin == "A":
                out = pin_net.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    found += reached(out, seen)
            elif pin == "SI" or pin.startswith("scan_in"):
                found.append((inst, pin))
        return found

    # Spare flops stay off the chains, with their scan inputs tied.
    flops = {name for name, master in masters.items() if master.startswith("SDFH") and not name.startswith("spare_")}
    visited = set()
    lengths = []
    faults = []
    for chain in TOP_CHAINS:
        net = port_nets.get(f"scan_in[{chain}]")
        length = 0
        while net is not None:
            ends = [end for end in reached(net) if end[0] == "PIN" or end[1] == "SI"]
            if len(ends) != 1:
                faults.append(f"chain {chain} forks or breaks after {length} flops")
                break
            inst, pin = ends[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {pin}")
                break
            if inst in visited:
                faults.append(f"chain {chain} meets {inst} twice")
                break
            visited.add(inst)
            length += 1
            net = pin_net.get((inst, "QN"))
        lengths.append(length)
    left = flops - visited
    checks.expect(not faults and not left and all(lengths), "top chains",
                  f"chains 32 to 35 of {', '.join(map(str, lengths))} flops, {len(left)} scan flops left out, "
                  f"{sum(1 for name in masters if name.startswith('spare_') and masters[name].startswith('SDFH'))} "
                  f"spare flops off the chains"
                  + (f"; {faults[0]}" if faults else ""))

    faults = []
    for tile in range(TILES):
        for bit in range(TILE_CHAINS):
            chain = tile * TILE_CHAINS + bit
            ins = reached(port_nets.get(f"scan_in[{chain}]"))
            if (f"u_tile_{tile}", f"scan_in[{bit}]") not in ins:
                faults.append(f"scan_in[{chain}] misses u_tile_{tile}")
            outs = reached(pin_net.get((f"u_tile_{tile}", f"scan_out[{bit}]")))
            if ("PIN", f"scan_out[{chain}]") not in outs:
                faults.append(f"u_tile_{tile} scan_out[{bit}] misses scan_out[{chain}]")
    checks.expect(not faults, "tile chains", f"{TILES * TILE_CHAINS} chains from port through tile to port"
                  + (f"; {faults[0]}" if faults else ""))

    ports = [f"scan_{kind}[{chain}]" for kind in ("in", "out") for chain in range(TILES * TILE_CHAINS + len(TOP_CHAINS))]
    missing = [name for name in ports if name not in pins]
    checks.expect(not missing, "scan ports", f"{len(ports) // 2} scan inputs and outputs"
                  + (f"; missing {missing[:3]}" if missing else ""))


def check_feed_points(checks, def_file, config):
    with open(config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    straps = supply_straps(def_file, SUPPLY_TOP_LAYER)
    faults = []
    for net in ("VDD", "VSS"):
        points = sources.get(net, [])
        if not points:
            faults.append(f"{net} has no feed point")
        for layer, x, y in points:
            on = any(abs(x - strap_x) <= 0.8 and low <= y <= high for strap_x, low, high, *_ in straps.get(net, []))
            if layer != SUPPLY_TOP_LAYER or not on:
                faults.append(f"{net} point ({x}, {y}) is off its {SUPPLY_TOP_LAYER} straps")
    count = sum(len(points) for points in sources.values())
    checks.expect(not faults, "feed points", f"{count} points on the {SUPPLY_TOP_LAYER} straps of their nets"
                  + (f"; {faults[0]}" if faults else ""))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="placed top against its floorplan and scan targets")
    parser.add_argument("--settings", required=True, help="flow/top/settings.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, SRAM and tile LEF files")
    parser.add_argument("--config", required=True, help="sign-off configuration with the feed points")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    library = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    pins, nets = read_pins_and_nets(arguments.def_file, design.units)
    special_layers = read_special_layers(arguments.def_file)
    tile_lef = next((path for path in arguments.lef
                     if settings["tile_master"] in read_lef([path]).masters), None)
    if tile_lef is None:
        raise CheckError(f"no LEF defines {settings['tile_master']}")

    checks = Checks()
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    checks.expect(width > height, "outline", f"{width:.3f} x {height:.3f} um")
    floor = check_tiles(checks, design, library, settings)
    if floor:
        check_memories(checks, design, library, settings, floor, tile_lef)
        check_pins(checks, design, pins, floor, settings)
    check_keepouts(checks, design, library, settings)
    check_layers(checks, pins, special_layers)
    check_chains(checks, design, pins, nets)
    check_feed_points(checks, arguments.def_file, arguments.config)

    print(f"{'FAIL' if checks.failures else 'PASS'}  floorplan            {checks.failures} checks failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)
