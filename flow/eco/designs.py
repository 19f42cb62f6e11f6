# =============================================================================
# designs.py : flat connectivity of a layout DEF and of a netlist
# =============================================================================

import os
import re
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from verilog_netlist import flatten, read_netlists  # noqa: E402

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class DesignError(Exception):
    pass


@dataclass
class Design:
    """Cells as name -> (master, {pin: net}), with ports and placements."""
    cells: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)
    directions: dict = field(default_factory=dict)
    places: dict = field(default_factory=dict)
    port_places: dict = field(default_factory=dict)
    constants: dict = field(default_factory=dict)
    units: int = 1000


def plain_name(name):
    """Layout and netlist names compared without their escapes."""
    return name.replace("\\", "")


def register_key(name):
    return REGISTER_SUFFIX.sub("", plain_name(name))


# -----------------------------------------------------------------------------
# Layout DEF
# -----------------------------------------------------------------------------
def read_def(path):
    design = Design()
    section, text, head = None, [], None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design.units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS":
                # Connections come before the first option; the routing follows.
                if words[0] == "-":
                    head = []
                if head is not None:
                    cut = re.search(r"(^|\s)[+;]", line)
                    head.append(line[:cut.start()] if cut else line)
                    if cut:
                        read_net(design, " ".join(head))
                        head = None
                continue
            if words[0] == "-":
                text = []
            text.append(line)
            if not line.rstrip().endswith(";"):
                continue
            statement = " ".join(text)
            if section == "COMPONENTS":
                match = COMPONENT.match(statement)
                if not match:
                    raise DesignError(f"{path}: cannot read component '{statement.strip()[:100]}'")
                design.cells[match.group(1)] = (match.group(2), {})
                place = PLACEMENT.search(statement)
                if place:
                    design.places[match.group(1)] = (int(place.group(2)), int(place.group(3)))
            elif section == "PINS":
                found = re.match(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
                if not found or not direction:
                    raise DesignError(f"{path}: cannot read pin '{statement.strip()[:100]}'")
                design.ports[found.group(1)] = found.group(2)
                design.directions[found.group(1)] = direction.group(1).lower()
                place = PLACEMENT.search(statement)
                if place:
                    design.port_places[found.group(1)] = (int(place.group(2)), int(place.group(3)))
    if not design.cells:
        raise DesignError(f"{path} has no components")
    return design


def read_net(design, head):
    name = head.split()[1]
    for instance, pin in CONNECTION.findall(head):
        if instance == "PIN":
            continue
        if instance not in design.cells:
            raise DesignError(f"net {name} names the unknown instance {instance}")
        design.cells[instance][1][pin] = name


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def read_verilog(path, top):
    flat = flatten(read_netlists([path]), top)
    design = Design()
    for name, master, pins in flat.cells:
        design.cells[name] = (master, dict(pins))
    design.ports = dict(flat.ports)
    design.directions = dict(flat.directions)
    design.constants = {net: int(value[-1]) for net, value in flat.constants.items() if value[-1] in "01"}
    return design


def cell_positions(design):
    return {name: (x / design.units, y / design.units) for name, (x, y) in design.places.items()}


def port_positions(design):
    return {name: (x / design.units, y / design.units) for name, (x, y) in design.port_places.items()}
