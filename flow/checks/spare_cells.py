#!/usr/bin/env python3
# =============================================================================
# spare_cells.py : spare islands, their ties and their reach
# =============================================================================

import argparse
import math
import re
from collections import Counter, defaultdict, deque

from figures import CheckError, Figures, run
from layout_files import plain_name, read_def, read_lef

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
FUNCTION = re.compile(r"^([A-Z]+[0-9]*?)(x\d.*|xp\d.*)?_ASAP7_.*$")

# Nets with more loads than this (resets, scan enable) do not carry a unit
# from one cell to the next.
NEIGHBOUR_FANOUT = 32


def function_of(master):
    """Cell function without drive and flavour: NAND2x1_ASAP7_75t_R is NAND2."""
    match = FUNCTION.match(master)
    return match.group(1) if match else master


class Layout:
    def __init__(self, def_file, lef_files):
        self.library = read_lef(lef_files)
        design = read_def(def_file, nets=True)
        self.components = {plain_name(component.name): component for component in design.components}
        self.masters = {name: self.library.master(component.master)
                        for name, component in self.components.items()}
        self.nets = design.nets
        self.pin_net = {}
        for net in design.nets:
            for instance, pin in net.pins:
                if instance == "PIN":
                    continue
                if plain_name(instance) not in self.components:
                    raise CheckError(f"{def_file}: net {net.name} joins {instance}, which is no component")
                self.pin_net[(plain_name(instance), pin)] = net

    def pins(self, name, direction):
        return [pin for pin, (way, use) in self.masters[name].pins.items()
                if way == direction and use not in ("POWER", "GROUND")]

    def centre(self, name):
        component, master = self.components[name], self.masters[name]
        return component.x + master.width / 2, component.y + master.height / 2

    def driver(self, net):
        for instance, pin in net.pins:
            if instance == "PIN":
                continue
            name = plain_name(instance)
            if self.masters[name].pins.get(pin, ("",))[0] == "OUTPUT":
                return name
        return None


# -----------------------------------------------------------------------------
# Units of the logic cells
# -----------------------------------------------------------------------------
def assign_units(layout, logic, top):
    """A register's unit is the first part of its name. Every other cell takes
    the unit of the nearest register that it feeds, and what feeds no
    register takes that of its nearest assigned neighbour."""
    unit = {}
    queue = deque()
    for name in logic:
        if "CLK" in layout.masters[name].pins and layout.masters[name].pins["CLK"][1] == "CLOCK" \
                and not function_of(layout.components[name].master).startswith("ICG"):
            unit[name] = name.split(".", 1)[0] if "." in name else top
            queue.append(name)
    while queue:
        name = queue.popleft()
        for pin in layout.pins(name, "INPUT"):
            net = layout.pin_net.get((name, pin))
            if net is None or net.use == "CLOCK":
                continue
            driver = layout.driver(net)
            if driver in logic and driver not in unit:
                unit[driver] = unit[name]
                queue.append(driver)

    queue = deque(unit)
    while queue:
        name = queue.popleft()
        for pin in layout.masters[name].pins:
            net = layout.pin_net.get((name, pin))
            if net is None or net.use == "CLOCK" or len(net.pins) > NEIGHBOUR_FANOUT:
                continue
            for instance, _ in net.pins:
                other = plain_name(instance)
                if other in logic and other not in unit:
                    unit[other] = unit[name]
                    queue.append(other)
    for name in logic:
        unit.setdefault(name, "unconnected")
    return unit


def main():
    parser = argparse.ArgumentParser(description="Spare islands, ties and distances of a placed or routed block.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--top", required=True, help="unit name of registers outside the units")
    parser.add_argument("--distance-limit", type=float, help="um from every logic cell to the judged functions")
    parser.add_argument("--judged", nargs="*", default=[], help="functions held to the distance limit")
    parser.add_argument("--area-limit", type=float, help="um2 of spare and tie cells")
    parser.add_argument("--min-spares", type=int, required=True, help="fewest spares the level must hold")
    parser.add_argument("--prefix", default="", help="level word in front of each figure's name")
    parser.add_argument("--share-limit", type=float, help="percent of the placed cells that spares may be")
    parser.add_argument("--used", help="spares that a change has taken, one name a line")
    arguments = parser.parse_args()

    layout = Layout(arguments.def_file, arguments.lef)
    used = set()
    if arguments.used:
        try:
            with open(arguments.used) as handle:
                used = {line.strip() for line in handle if line.strip()}
        except OSError as error:
            raise CheckError(f"{arguments.used}: {error.strerror}") from None
        unknown = sorted(used - set(layout.components))
        if unknown:
            raise CheckError(f"{arguments.used}: no spare {unknown[0]} in the layout")

    # -------------------------------------------------------------------------
    # Spares, ties and logic cells
    # -------------------------------------------------------------------------
    spares, ties = {}, {}
    for name, component in layout.components.items():
        match = SPARE.match(name)
        if not match:
            continue
        function = function_of(component.master)
        if function.startswith("TIE"):
            ties[name] = match.group(1)
        elif name not in used:
            spares[name] = (match.group(1), function)
    if not spares:
        raise CheckError(f"{arguments.def_file}: no spare cells")

    clock_drivers = set()
    for net in layout.nets:
        if net.use == "CLOCK":
            driver = layout.driver(net)
            if driver and function_of(layout.components[driver].master) in ("BUF", "INV", "CKINVDC"):
                clock_drivers.add(driver)
    logic = set()
    for name, master in layout.masters.items():
        if master.kind.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP", "BLOCK", "CORE ANTENNACELL")):
            continue
        if name in spares or name in ties or name in used or name in clock_drivers:
            continue
        if master.kind.startswith("CORE") and not function_of(layout.components[name].master).startswith("DECAP"):
            logic.add(name)
    if not logic:
        raise CheckError(f"{arguments.def_file}: no logic cells")
    placed = len(logic) + len(spares) + len(ties) + len(used) + len(clock_drivers)

    # -------------------------------------------------------------------------
    # Ties and loads
    # -------------------------------------------------------------------------
    figures = Figures()
    untied, loaded, unclocked = [], [], []
    for name, (island, function) in sorted(spares.items()):
        for pin in layout.pins(name, "INPUT"):
            net = layout.pin_net.get((name, pin))
            if layout.masters[name].pins[pin][1] == "CLOCK":
                if net is None or (layout.driver(net) is None and not any(i == "PIN" for i, _ in net.pins)):
                    unclocked.append(f"{name}/{pin}")
                continue
            driver = layout.driver(net) if net else None
            if driver is None or not function_of(layout.components[driver].master).startswith("TIE"):
                untied.append(f"{name}/{pin}")
        for pin in layout.pins(name, "OUTPUT"):
            net = layout.pin_net.get((name, pin))
            if net is not None and len(net.pins) > 1:
                loaded.append(f"{name}/{pin} drives {net.name}")

    # -------------------------------------------------------------------------
    # Islands and functions
    # -------------------------------------------------------------------------
    by_function = Counter(function for _, function in spares.values())
    area = sum(layout.masters[name].width * layout.masters[name].height for name in list(spares) + list(ties))
    islands = defaultdict(list)
    for name, (island, function) in spares.items():
        islands[island].append((name, function))
    functions = sorted(by_function)

    figures.note(f"{len(spares)} spares in {len(islands)} islands, {len(ties)} ties, "
                 f"{len(used)} taken by a change, {len(logic)} logic cells, {placed} placed cells")
    figures.note("spares by function: " + ", ".join(f"{function} {by_function[function]}" for function in functions))
    figures.note("island   x um     y um     " + " ".join(f"{function:>6}" for function in functions))
    for island in sorted(islands):
        points = [layout.centre(name) for name, _ in islands[island]]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        counts = Counter(function for _, function in islands[island])
        figures.note(f"{island:<8} {x:8.1f} {y:8.1f} " + " ".join(f"{counts[function]:>6}" for function in functions))

    for line in (untied[:10] + loaded[:10] + unclocked[:10]):
        figures.note(f"fault: {line}")

    # -------------------------------------------------------------------------
    # Distances from each unit's cells
    # -------------------------------------------------------------------------
    unit = assign_units(layout, logic, arguments.top)
    places = {function: [layout.centre(name) for name, (_, f) in spares.items() if f == function]
              for function in functions}
    worst = defaultdict(lambda: (0.0, ""))
    unit_cells = Counter(unit.values())
    for name in logic:
        x, y = layout.centre(name)
        for function in functions:
            distance = min(math.hypot(x - px, y - py) for px, py in places[function])
            key = (unit[name], function)
            if distance > worst[key][0]:
                worst[key] = (distance, name)
    figures.note("largest distance (um, centre to centre) from a unit's cells to the nearest spare of each function:")
    figures.note("unit                   cells " + " ".join(f"{function:>6}" for function in functions))
    for name in sorted(unit_cells):
        figures.note(f"{name:<20} {unit_cells[name]:>7} "
                     + " ".join(f"{worst[(name, function)][0]:6.1f}" for function in functions))

    # -------------------------------------------------------------------------
    # Figures
    # -------------------------------------------------------------------------
    prefix = arguments.prefix + "_" if arguments.prefix else ""
    figures.floor(f"{prefix}spare_count", len(spares), arguments.min_spares, digits=0)
    figures.limit(f"{prefix}spare_inputs_untied", len(untied), 0, digits=0)
    figures.limit(f"{prefix}spare_outputs_loaded", len(loaded), 0, digits=0)
    figures.limit(f"{prefix}spare_flops_unclocked", len(unclocked), 0, digits=0)
    if arguments.area_limit is not None:
        figures.limit(f"{prefix}spare_area_um2", area, arguments.area_limit)
    else:
        figures.unjudged(f"{prefix}spare_area_um2", area, "no area budget at this level")
    share = 100.0 * (len(spares) + len(used)) / placed
    if arguments.share_limit is not None:
        figures.limit(f"{prefix}spare_share_pct", share, arguments.share_limit, digits=2)
    else:
        figures.unjudged(f"{prefix}spare_share_pct", share, "no share limit at this level", digits=2)

    # The reach is held on the released layout. A change takes the spares
    # nearest its cells, so after it the reach is only reported.
    for function in functions:
        distance, cell = max(worst[(name, function)] for name in unit_cells)
        label = f"{prefix}spare_distance_{function.lower()}_um"
        if function in arguments.judged and arguments.distance_limit is not None and used:
            figures.unjudged(label, distance, f"{function}: {len(used)} spares taken by a change")
        elif function in arguments.judged and arguments.distance_limit is not None:
            figures.limit(label, distance, arguments.distance_limit)
            if distance > arguments.distance_limit:
                figures.note(f"{cell} ({unit[cell]}) is {distance:.1f} um from the nearest {function}")
        else:
            figures.unjudged(label, distance, f"{function}: no distance limit")
    missing = [function for function in arguments.judged if function not in by_function]
    for function in missing:
        figures.note(f"no spare {function}")
    figures.limit(f"{prefix}spare_functions_missing", len(missing), 0, digits=0)
    figures.finish()


if __name__ == "__main__":
    run(main)
