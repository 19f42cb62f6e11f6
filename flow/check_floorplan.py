#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed tile against its floorplan and scan targets
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

TOP_LAYER = "M6"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_settings(path):
    """Plain 'set name value' lines of the flow's settings."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match and not match.group(2).startswith("$"):
                value = match.group(2)
                settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return macros


def def_statements(path):
    """DEF statements of each section, as lists of words."""
    sections = defaultdict(list)
    section = "HEAD"
    pending = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not pending and re.fullmatch(r"[A-Z]+", words[0]) and len(words) >= 2 \
                    and words[1].isdigit() and words[-1] == ";":
                section = words[0]
                continue
            if not pending and words[0] == "END" and len(words) == 2:
                section = "HEAD"
                continue
            for word in words:
                if word == ";":
                    sections[section].append(pending)
                    pending = []
                elif word.endswith(";"):
                    pending.append(word[:-1])
                    sections[section].append(pending)
                    pending = []
                else:
                    pending.append(word)
    return sections


def parse_def(path):
    sections = def_statements(path)
    design = {"units": 1000.0, "rows": [], "components": {}, "pins": {}, "nets": {},
              "special_layers": set()}
    for words in sections["HEAD"]:
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            design["rows"].append((float(words[3]), float(words[4])))
    for words in sections["COMPONENTS"]:
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        status, x, y, orient = None, None, None, None
        for index, word in enumerate(words):
            if word in ("+PLACED", "+FIXED", "+COVER", "PLACED", "FIXED", "COVER") \
                    or (word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER")):
                at = index if word != "+" else index + 1
                status = words[at].lstrip("+")
                x, y, orient = float(words[at + 2]), float(words[at + 3]), words[at + 5]
                break
        design["components"][name] = (master, status, x, y, orient)
    for words in sections["PINS"]:
        if words[0] != "-":
            continue
        pin = {"name": words[1], "net": None, "use": "SIGNAL", "layers": [], "place": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (float(words[index + 2]), float(words[index + 3]))
        design["pins"][pin["name"]] = pin
    for words in sections["NETS"]:
        if words[0] != "-":
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)", " ".join(words))
        design["nets"][words[1]] = connections
    for words in sections["SPECIALNETS"]:
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                design["special_layers"].add(words[index + 1])
    return design


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
class Checks:
    def __init__(self):
        self.failures = 0

    def expect(self, passed, label, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {label:<22} {detail}")
        if not passed:
            self.failures += 1


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def check_utilization(checks, design, macros, settings, tolerance):
    units = design["units"]
    rows = design["rows"]
    core_x0 = min(x for x, _ in rows) / units
    core_y0 = min(y for _, y in rows) / units
    die = [value / units for value in design["die"]]
    row_height = min(macro["size"][1] for macro in macros.values() if macro["class"] == "CORE")
    row_ys = sorted({y for _, y in rows})
    core_y1 = row_ys[-1] / units + row_height
    core_x1 = die[2] - (core_x0 - die[0])
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    # The core is sized for the netlist, so the spare islands, which come
    # in after placement and have a budget of their own, are left out.
    cell_area = 0.0
    spare_area = 0.0
    for name, (master, *_) in design["components"].items():
        if master not in macros:
            sys.exit(f"{master} is in no LEF")
        width, height = macros[master]["size"]
        if name.startswith("spare_"):
            spare_area += width * height
        else:
            cell_area += width * height
    utilization = 100.0 * cell_area / core_area
    target = 100.0 * float(settings["core_utilization"])
    checks.expect(abs(utilization - target) <= tolerance, "utilization",
                  f"{utilization:.1f}% of a {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um "
                  f"core, target {target:.0f}% +/- {tolerance:g}, spares {spare_area:.1f} um2 more")
    return (core_x0, core_y0, core_x1, core_y1), die


def check_keepouts(checks, design, macros, core, die, settings):
    units = design["units"]
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    margins_ok = abs(core[0] - die[0] - margin_x) < 1e-3 and abs(die[3] - core[3] - margin_y) < 1e-3 \
        and abs(core[1] - die[1] - margin_y) < 1e-3 and abs(die[2] - core[2] - margin_x) < 1e-3
    checks.expect(margins_ok, "core margins",
                  f"{core[0] - die[0]:.3f} and {core[1] - die[1]:.3f} um, settings "
                  f"{margin_x:g} and {margin_y:g}")
    outside = []
    unplaced = []
    for name, (master, status, x, y, orient) in design["components"].items():
        if status is None:
            unplaced.append(name)
            continue
        width, height = macros[master]["size"]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x0, y0 = x / units, y / units
        if x0 < core[0] - 1e-6 or y0 < core[1] - 1e-6 or x0 + width > core[2] + 1e-6 \
                or y0 + height > core[3] + 1e-6:
            outside.append(name)
    checks.expect(not unplaced, "placed cells", f"{len(unplaced)} unplaced {unplaced[:3]}")
    checks.expect(not outside, "keep-out band", f"{len(outside)} cells in the die margin {outside[:3]}")
    blocks = [name for name, (master, *_) in design["components"].items()
              if macros[master]["class"].startswith("BLOCK")]
    checks.expect(not blocks, "macros", f"{len(blocks)} macros in the tile")
    taps = sum(1 for master, *_ in design["components"].values()
               if macros[master]["class"] == "CORE WELLTAP")
    checks.expect(taps > 0, "taps", f"{taps} tap cells")


def check_pins(checks, design, die, settings):
    units = design["units"]
    edge = settings["pin_edge"]
    pin_layer = settings["pin_layer"]
    supply_layer = settings["supply_pin_layer"]
    wrong_edge, wrong_layer, supply_wrong = [], [], []
    signals = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if any(layer != supply_layer for layer in pin["layers"]):
                supply_wrong.append(name)
            continue
        signals += 1
        if pin["place"] is None:
            wrong_edge.append(name)
            continue
        x, y = pin["place"][0] / units, pin["place"][1] / units
        sides = {"bottom": abs(y - die[1]) < 0.5, "top": abs(y - die[3]) < 0.5,
                 "left": abs(x - die[0]) < 0.5, "right": abs(x - die[2]) < 0.5}
        if not sides[edge]:
            wrong_edge.append(name)
        if pin["layers"] != [pin_layer]:
            wrong_layer.append(name)
    checks.expect(not wrong_edge, "pin side",
                  f"{signals - len(wrong_edge)} of {signals} signal pins on the {edge} edge "
                  f"{wrong_edge[:3]}")
    checks.expect(not wrong_layer, "pin layer", f"{len(wrong_layer)} not on {pin_layer} {wrong_layer[:3]}")
    supplies = [name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    checks.expect(supplies and not supply_wrong, "supply pins",
                  f"{len(supplies)} on {supply_layer}, {len(supply_wrong)} elsewhere")


def check_layers(checks, design, settings):
    top = settings["max_layer"]
    used = set(design["special_layers"])
    for pin in design["pins"].values():
        used.update(pin["layers"])
    above = sorted(layer for layer in used if layer_index(layer) > layer_index(top))
    checks.expect(settings["min_layer"] in LAYER_ORDER and top == TOP_LAYER and not above,
                  "routing layers",
                  f"signals {settings['min_layer']}-{top}, grid and pins on "
                  f"{', '.join(sorted(used, key=layer_index))}")


def check_chains(checks, design, settings):
    chains = int(settings["scan_chains"])
    # Spare flops stay off the chains, with their scan inputs tied.
    flops = {name for name, (master, *_) in design["components"].items()
             if master.startswith("SDFH") and not name.startswith("spare_")}
    spares = sum(1 for name, (master, *_) in design["components"].items()
                 if master.startswith("SDFH") and name.startswith("spare_"))
    plain = [name for name, (master, *_) in design["components"].items() if master.startswith("DFF")]
    checks.expect(not plain, "scan flops",
                  f"{len(flops)} scan flops, {spares} spare flops, {len(plain)} plain flops")

    loads_of = {}
    for net, connections in design["nets"].items():
        loads_of[net] = connections
    net_of_pin = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            net_of_pin[(component, pin)] = net

    repeaters = {name for name, (master, *_) in design["components"].items()
                 if re.match(r"(BUF|INV|HB)", master)}

    def reached(net):
        """Scan inputs and ports that a net reaches through repeaters."""
        scan_inputs, ports, nets = [], [], [net]
        while nets:
            for component, pin in loads_of.get(nets.pop(), []):
                if component == "PIN":
                    ports.append(pin)
                elif pin == "SI" and component in flops:
                    scan_inputs.append(component)
                elif pin == "A" and component in repeaters:
                    nets.append(net_of_pin.get((component, "Y")))
        return scan_inputs, ports

    seen = set()
    lengths = []
    broken = []
    for chain in range(chains):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if port_in not in design["pins"] or port_out not in design["pins"]:
            broken.append(f"chain {chain} has no ports")
            continue
        net = design["pins"][port_in]["net"]
        length = 0
        while True:
            scan_inputs, ports = reached(net)
            if port_out in ports and not scan_inputs:
                break
            if len(scan_inputs) != 1 or scan_inputs[0] in seen:
                broken.append(f"chain {chain} breaks after {length} flops")
                break
            flop = scan_inputs[0]
            seen.add(flop)
            length += 1
            net = net_of_pin.get((flop, "QN"))
            if net is None:
                broken.append(f"chain {chain}: {flop} drives nothing")
                break
        lengths.append(length)
    missing = len(flops - seen)
    checks.expect(not broken and not missing, "scan chains",
                  f"{chains} chains of {lengths} flops, {missing} flops on no chain {broken[:2]}")


def main():
    parser = argparse.ArgumentParser(description="placed tile against its targets")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF")
    parser.add_argument("--utilization-tolerance", type=float, default=2.0,
                        help="allowed distance from the target, in points")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros = read_lef_macros(args.lef)
    design = parse_def(args.def_file)
    checks = Checks()

    core, die = check_utilization(checks, design, macros, settings, args.utilization_tolerance)
    check_keepouts(checks, design, macros, core, die, settings)
    check_pins(checks, design, die, settings)
    check_layers(checks, design, settings)
    check_chains(checks, design, settings)

    if checks.failures:
        sys.exit(f"{checks.failures} floorplan checks failed")
    print("floorplan checks passed")


if __name__ == "__main__":
    main()
