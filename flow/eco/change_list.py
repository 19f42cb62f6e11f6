#!/usr/bin/env python3
# =============================================================================
# change_list.py : metal-only change list from a resynthesized netlist
# =============================================================================

import argparse
import fnmatch
import math
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict

from cell_library import Functions, read_liberty
from designs import cell_positions, plain_name, port_positions, read_def, read_verilog, register_key

SOURCE_KINDS = ("register", "latch", "clock_gate", "unknown", "macro")
LONG_NET_BUFFER = "BUFx4_ASAP7_75t_R"


class ChangeError(Exception):
    pass


# -----------------------------------------------------------------------------
# Random simulation
# -----------------------------------------------------------------------------
# Ports and register outputs take the same random words in both designs, keyed
# by name, and every other net its word from the cells that drive it.
class Simulation:
    def __init__(self, design, cells, functions, width, seed):
        self.design = design
        self.cells = cells
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in design.cells.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if cell.is_output(pin):
                    self.drivers[net] = (name, pin)
                elif cell.is_input(pin):
                    self.loads[net].append((name, pin))
        for port, net in design.ports.items():
            if design.directions.get(port) == "input":
                self.values[net] = self.word("port:" + plain_name(port))
        for net, value in design.constants.items():
            self.values[net] = self.mask if value else 0
        for name, (master, pins) in design.cells.items():
            cell = cells.get(master)
            if cell is None or cell.kind not in SOURCE_KINDS:
                continue
            key = register_key(name) if cell.kind == "register" else plain_name(name)
            for pin, net in pins.items():
                if cell.is_output(pin):
                    self.values[net] = self.word(f"out:{key}:{pin}")

    def word(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(self.width)

    def kind(self, name):
        master = self.design.cells[name][0]
        return self.cells[master].kind if master in self.cells else "physical"

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.design.cells[name]
            missing = [pins[input_pin] for input_pin in self.cells[master].inputs
                       if input_pin in pins and pins[input_pin] not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise ChangeError(f"combinational loop through {name}")
                stack.extend(missing)
                continue
            inputs = {input_pin: self.values[pins[input_pin]] if input_pin in pins else 0
                      for input_pin in self.cells[master].inputs}
            for output_pin in self.cells[master].outputs:
                if output_pin in pins:
                    self.values[pins[output_pin]] = self.functions.output(master, output_pin, inputs,
                                                                          self.mask)
            stack.pop()
        return self.values[net]


# -----------------------------------------------------------------------------
# Compare points
# -----------------------------------------------------------------------------
# A register is compared at its data input, a clock gate at its enable, an
# output port at its net, and any other cell that the library does not model
# at each input.
def compare_points(simulation):
    points = {}
    design = simulation.design
    for name, (master, pins) in design.cells.items():
        kind = simulation.kind(name)
        if kind == "register":
            if "D" in pins:
                points[("register", register_key(name))] = (name, "D", pins["D"])
        elif kind == "clock_gate":
            if "ENA" in pins:
                points[("clock_gate", plain_name(name))] = (name, "ENA", pins["ENA"])
        elif kind in ("latch", "unknown", "macro"):
            for pin, net in pins.items():
                if simulation.cells[master].is_input(pin):
                    points[("input", f"{plain_name(name)}/{pin}")] = (name, pin, net)
    for port, net in design.ports.items():
        if design.directions.get(port) == "output":
            points[("port", plain_name(port))] = (None, port, net)
    return points


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
class Patch:
    """Gates of the new netlist that the frozen layout lacks, with each input
    resolved to a frozen net, a constant or another patch gate."""

    def __init__(self, new, frozen, min_ones, max_gates):
        self.new = new
        self.frozen = frozen
        self.min_ones = min_ones
        self.max_gates = max_gates
        self.by_word = defaultdict(list)
        for net, word in frozen.values.items():
            self.by_word[word].append(net)
        self.resolved = {}
        self.gates = []
        self.registers = []

    def trusted(self, word):
        ones = bin(word).count("1")
        return self.min_ones <= ones <= self.new.width - self.min_ones

    def resolve(self, net):
        if net in self.resolved:
            return self.resolved[net]
        word = self.new.value(net)
        driver = self.new.drivers.get(net)
        if net in self.new.design.constants:
            result = ("constant", self.new.design.constants[net])
        elif driver and self.new.kind(driver[0]) == "tie":
            result = ("constant", 1 if word else 0)
        elif self.trusted(word) and word in self.by_word:
            result = ("frozen", self.by_word[word])
        elif self.trusted(word) and (self.new.mask ^ word) in self.by_word:
            result = ("inverted", self.by_word[self.new.mask ^ word])
        elif driver is None:
            raise ChangeError(f"net {net} of the new netlist has no driver and no frozen equal")
        else:
            name, pin = driver
            kind = self.new.kind(name)
            master, pins = self.new.design.cells[name]
            if kind == "register":
                result = ("register", name)
                self.resolved[net] = result
                self.registers.append(name)
                self.resolve(pins["D"])
                return result
            if kind != "logic":
                raise ChangeError(f"{name} ({master}) in the changed logic is a {kind}, which no spare replaces")
            cell = self.new.cells[master]
            if len(cell.inputs) == 1 and cell.outputs[pin].strip() == cell.inputs[0]:
                result = self.resolve(pins[cell.inputs[0]])
                self.resolved[net] = result
                return result
            if name not in self.gates:
                if len(self.gates) >= self.max_gates:
                    raise ChangeError(f"the changed logic passes {self.max_gates} gates, "
                                      f"too many for spare cells")
                for input_pin in cell.inputs:
                    self.resolve(pins[input_pin])
                self.gates.append(name)
            result = ("gate", (name, pin))
        self.resolved[net] = result
        return result


# -----------------------------------------------------------------------------
# Patch module for the remap onto spare cells
# -----------------------------------------------------------------------------
# The changed logic goes to synthesis as a module of its own, whose inputs are
# the frozen nets and new registers that it reads and whose outputs are the
# changed inputs and the data inputs of the new registers.
def verilog_expression(tree, signals):
    kind = tree[0]
    if kind == "pin":
        return signals[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~({verilog_expression(tree[1], signals)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], signals)} {operator} {verilog_expression(tree[2], signals)})"


class PatchModule:
    def __init__(self, patch, functions):
        self.patch = patch
        self.functions = functions
        self.inputs = {}
        self.outputs = {}
        self.wires = {}
        self.assigns = []

    def input_port(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"in_{len(self.inputs)}"
        return self.inputs[key]

    def signal(self, net):
        kind, value = self.patch.resolved[net]
        if kind == "frozen":
            return self.input_port(("frozen", tuple(value)))
        if kind == "inverted":
            return "~" + self.input_port(("frozen", tuple(value)))
        if kind == "constant":
            return f"1'b{value}"
        if kind == "register":
            return self.input_port(("register", value))
        return self.wires[value]

    def build(self, outputs):
        new = self.patch.new
        for name in self.patch.gates:
            master, pins = new.design.cells[name]
            cell = new.cells[master]
            signals = {pin: self.signal(pins[pin]) for pin in cell.inputs}
            for pin in cell.outputs:
                if pin not in pins:
                    continue
                wire = f"w_{len(self.assigns)}"
                self.wires[(name, pin)] = wire
                self.assigns.append((wire, verilog_expression(self.functions.tree(master, pin), signals)))
        for label, net in outputs:
            port = f"out_{len(self.outputs)}"
            self.outputs[port] = label
            self.assigns.append((port, self.signal(net)))

    def text(self):
        ports = list(self.inputs.values()) + list(self.outputs)
        lines = [f"module eco_patch ({', '.join(ports)});"]
        lines += [f"  input {port};" for port in self.inputs.values()]
        lines += [f"  output {port};" for port in self.outputs]
        lines += [f"  wire {wire};" for wire, _ in self.assigns if wire.startswith("w_")]
        lines += [f"  assign {wire} = {expression};" for wire, expression in self.assigns]
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
class Spares:
    def __init__(self, frozen, functions, patterns, positions):
        self.free = defaultdict(list)
        self.functions = functions
        self.positions = positions
        self.classes = {}
        self.ties = defaultdict(list)
        self.used = []
        self.masters = {}
        self.clocks = {}
        design = frozen.design
        for name, (master, pins) in design.cells.items():
            if not any(fnmatch.fnmatchcase(plain_name(name), pattern) for pattern in patterns):
                continue
            cell = frozen.cells.get(master)
            if cell is None:
                continue
            if cell.kind == "tie":
                for pin in cell.outputs:
                    if pin in pins:
                        self.ties[int(cell.outputs[pin])].append((pins[pin], positions[name]))
                continue
            if any(frozen.loads.get(pins[pin]) for pin in cell.outputs if pin in pins):
                continue
            self.masters[name] = master
            self.free[self.class_of(master, cell)].append(name)
            if cell.kind == "register":
                self.clocks[name] = clock_root(frozen, functions, name)

    def class_of(self, master, cell):
        if master not in self.classes:
            if cell.kind == "register":
                self.classes[master] = ("register", tuple(sorted(cell.outputs)))
            elif cell.kind == "logic":
                self.classes[master] = self.functions.signature(master)[0]
            else:
                self.classes[master] = (cell.kind, master)
        return self.classes[master]

    def take(self, key, anchor, reach, label, master=None, clock=None):
        best, best_distance = None, None
        for name in self.free.get(key, []):
            if master and self.masters[name] != master:
                continue
            if clock and self.clocks.get(name) != clock:
                continue
            gap = distance(self.positions[name], anchor)
            if best is None or gap < best_distance:
                best, best_distance = name, gap
        if best is None or best_distance > reach:
            where = f"({anchor[0]:.1f}, {anchor[1]:.1f}) um"
            kind = f"spare flop on {clock_label(clock)}" if clock else f"spare for {label}"
            nearest = f"; the nearest is {best} at {best_distance:.1f} um" if best else "; none is left"
            if clock:
                others = sum(1 for name in self.free.get(key, []) if self.clocks.get(name) != clock
                             and distance(self.positions[name], anchor) <= reach)
                nearest += f"; {others} free spare flops on other clocks are in reach"
            raise ChangeError(f"no free {kind} within {reach:g} um of {where} for {label}{nearest}")
        self.free[key].remove(best)
        self.used.append(best)
        return best, best_distance

    def tie(self, value, anchor):
        if not self.ties[value]:
            raise ChangeError(f"the change needs a constant {value}, and no spare tie cell gives it")
        return min(self.ties[value], key=lambda tie: distance(tie[1], anchor))[0]


# -----------------------------------------------------------------------------
# Clock roots
# -----------------------------------------------------------------------------
# A clock pin is traced back through buffers, inverters and clock gates to
# an input port or to the first other cell output, such as the divider's
# select cell. The root is named with the inversions and gates passed.
def clock_root(simulation, functions, instance):
    design = simulation.design
    inputs = {net: port for port, net in design.ports.items() if design.directions.get(port) == "input"}
    net = design.cells[instance][1].get("CLK")
    gates, inverted, seen = [], False, set()
    while True:
        if net is None:
            return ("unclocked", tuple(gates), inverted)
        if net in inputs:
            return (plain_name(inputs[net]), tuple(gates), inverted)
        driver = simulation.drivers.get(net)
        if driver is None or net in seen:
            return (f"net {plain_name(net)}", tuple(gates), inverted)
        seen.add(net)
        name, pin = driver
        master, pins = design.cells[name]
        cell = simulation.cells[master]
        if cell.kind == "clock_gate":
            gates.append(plain_name(name))
            net = pins.get("CLK")
            continue
        if cell.kind == "logic" and len(cell.inputs) == 1:
            table = functions.truth_table(master, pin, cell.inputs)
            if table in (1, 2):
                inverted ^= table == 1
                net = pins.get(cell.inputs[0])
                continue
        return (f"{plain_name(name)}/{pin}", tuple(gates), inverted)


def clock_label(clock):
    root, gates, inverted = clock
    text = ("inverted " if inverted else "") + root
    return text + (f" through {', '.join(gates)}" if gates else "")


# -----------------------------------------------------------------------------
# Change list
# -----------------------------------------------------------------------------
# Spare flops are taken first, each on its own clock root and near the
# changed inputs that its output reaches. The gates follow from the sinks
# back to the sources, so that each load is placed before its driver. A
# gate that drives a register input, or whose loads lie farther than the
# long-net length from the mean of the cells that it joins, stands at its
# loads. A spare BUFx4 then drives each new net longer than that length.
class ChangeList:
    def __init__(self, patch, module, mapped, functions, spares, positions, reach, long_net, port_places):
        self.patch = patch
        self.module = module
        self.mapped = mapped
        self.functions = functions
        self.spares = spares
        self.positions = positions
        self.reach = reach
        self.long_net = long_net
        self.port_places = port_places
        self.frozen = patch.frozen
        self.lines = []
        self.report = []
        self.created = 0
        self.net_of = {}
        self.place_of = {}
        self.spare_of = {}
        self.nets = {}
        self.branches = defaultdict(list)
        self.port_keys = {port: key for key, port in module.inputs.items()}
        self.ports_of_net = defaultdict(list)
        if mapped:
            for port, net in mapped.design.ports.items():
                self.ports_of_net[net].append(port)

    def new_net(self, driver):
        self.created += 1
        name = f"eco_net_{self.created}"
        self.nets[name] = {"driver": driver, "loads": []}
        return name

    # Places of frozen nets: every pin that the layout places
    def frozen_pins(self, net):
        pins = []
        driver = self.frozen.drivers.get(net)
        if driver and driver[0] in self.positions:
            pins.append(self.positions[driver[0]])
        for name, _ in self.frozen.loads.get(net, []):
            if name in self.positions:
                pins.append(self.positions[name])
        for port, port_net in self.frozen.design.ports.items():
            if port_net == net and port in self.port_places:
                pins.append(self.port_places[port])
        return pins

    def nearest_pin(self, net, anchor):
        pins = self.frozen_pins(net)
        return min(pins, key=lambda pin: distance(pin, anchor)) if pins else None

    # Mapped nets: an input port of the patch, a constant, or a spare's output
    def origin(self, net):
        if net in self.mapped.design.constants:
            return ("constant", self.mapped.design.constants[net])
        for port in self.ports_of_net.get(net, []):
            if port in self.port_keys:
                return self.port_keys[port]
        driver = self.mapped.drivers.get(net)
        if driver is None:
            raise ChangeError(f"net {net} of the remapped patch has no driver")
        if self.is_buffer(driver[0]):
            master, pins = self.mapped.design.cells[driver[0]]
            return self.origin(pins[self.mapped.cells[master].inputs[0]])
        return ("cell", driver[0])

    def is_buffer(self, name):
        master = self.mapped.design.cells[name][0]
        cell = self.mapped.cells[master]
        return len(cell.inputs) == 1 and cell.outputs[cell.output_pins()[0]].strip() == cell.inputs[0]

    def mean(self, points, fallback):
        points = [point for point in points if point]
        if not points:
            return fallback
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Loads of a mapped cell's output: other gates, and output ports of the
    # patch, through the buffers that the remap may leave
    def loads_of(self, name):
        master, pins = self.mapped.design.cells[name]
        nets = [pins[pin] for pin in self.mapped.cells[master].outputs if pin in pins]
        found = []
        while nets:
            net = nets.pop()
            for port in self.ports_of_net.get(net, []):
                if port in self.module.outputs:
                    found.append(("port", port))
            for load, _ in self.mapped.loads.get(net, []):
                if self.is_buffer(load):
                    load_master, load_pins = self.mapped.design.cells[load]
                    nets.extend(load_pins[pin] for pin in self.mapped.cells[load_master].outputs if pin in load_pins)
                else:
                    found.append(("cell", load))
        return found

    def reached_ports(self, key):
        """Output ports of the patch that an input port's value reaches."""
        start = self.mapped.design.ports[self.module.inputs[key]]
        ports, nets, seen = set(), [start], set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            ports.update(port for port in self.ports_of_net.get(net, []) if port in self.module.outputs)
            for load, _ in self.mapped.loads.get(net, []):
                master, pins = self.mapped.design.cells[load]
                nets.extend(pins[pin] for pin in self.mapped.cells[master].outputs if pin in pins)
        return ports

    def build(self, target_pins):
        outputs = self.module.outputs
        sinks = {port: target_pins[label] for port, label in outputs.items() if label in target_pins}
        sink_places = {}
        for port, (instance, pin) in sinks.items():
            sink_places[port] = self.positions.get(instance) if instance else self.port_places.get(pin)
        centre = self.mean(list(sink_places.values()), None) or self.centre()

        # Spare flops on the new registers' clocks, near what they feed
        for name in self.patch.registers:
            master = self.patch.new.design.cells[name][0]
            clock = clock_root(self.patch.new, self.functions, name)
            if clock[1]:
                raise ChangeError(f"register {register_key(name)} is clocked through {', '.join(clock[1])}, "
                                  f"and the spare flops are on ungated clocks")
            reached = [sink_places.get(port) for port in self.reached_ports(("register", name))]
            anchor = self.mean(reached, centre)
            key = self.spares.class_of(master, self.patch.new.cells[master])
            spare, gap = self.spares.take(key, anchor, self.reach, f"register {register_key(name)}",
                                          clock=clock)
            spare_master = self.frozen.design.cells[spare][0]
            if not self.frozen.design.cells[spare][1].get("CLK"):
                raise ChangeError(f"spare flop {spare} has no clock")
            output_pin = self.frozen.cells[spare_master].output_pins()[0]
            self.place_of[("register", name)] = self.positions[spare]
            self.spare_of[("register", name)] = spare
            self.net_of[("register", name)] = self.new_net((spare, output_pin, self.positions[spare]))
            self.report.append(f"register  {spare:28s} {spare_master:24s} {gap:5.1f} um  {register_key(name)} "
                               f"on {clock_label(clock)}")

        # Gates from the sinks back to the sources
        cells = self.mapped.design.cells
        order = [name for name in reversed(topological(self.mapped)) if not self.is_buffer(name)]
        for name in order:
            master, pins = cells[name]
            cell = self.mapped.cells[master]
            load_places, register_places = [], []
            for kind, value in self.loads_of(name):
                if kind == "cell":
                    load_places.append(self.place_of[("cell", value)])
                    continue
                label = outputs[value]
                if label[0] == "register_data":
                    place = self.place_of[("register", label[1])]
                    register_places.append(place)
                else:
                    place = sink_places.get(value)
                    if label[1][0] == "register":
                        register_places.append(place)
                load_places.append(place)
            origins = {pin: self.origin(pins[pin]) for pin in cell.inputs}
            load_mean = self.mean(load_places, centre)
            source_places = []
            for origin in origins.values():
                if origin[0] == "frozen":
                    source_places.append(min((self.nearest_pin(net, load_mean) for net in origin[1]),
                                             key=lambda place: distance(place, load_mean), default=None))
                elif origin[0] == "register":
                    source_places.append(self.place_of[origin])
            anchor = self.mean(load_places + source_places, centre)
            rule = "mean"
            if register_places:
                anchor, rule = self.mean(register_places, centre), "register input"
            elif any(distance(anchor, place) > self.long_net for place in load_places if place):
                anchor, rule = load_mean, "long net"
            key, _ = self.functions.signature(master)
            spare, gap = self.spares.take(key, anchor, self.reach, master)
            spare_master = self.frozen.design.cells[spare][0]
            output_pin = self.frozen.cells[spare_master].output_pins()[0]
            self.place_of[("cell", name)] = self.positions[spare]
            self.spare_of[("cell", name)] = spare
            self.net_of[("cell", name)] = self.new_net((spare, output_pin, self.positions[spare]))
            self.report.append(f"gate      {spare:28s} {spare_master:24s} {gap:5.1f} um  at {rule}")

        # Inputs of the gates and of the spare flops
        for name in order:
            master, pins = cells[name]
            spare = self.spare_of[("cell", name)]
            _, order_new = self.functions.signature(master)
            _, order_spare = self.functions.signature(self.frozen.design.cells[spare][0])
            for new_pin, spare_pin in zip(order_new, order_spare):
                self.join(self.origin(pins[new_pin]), spare, spare_pin, self.positions[spare])
        for port, label in outputs.items():
            origin = self.origin(self.mapped.design.ports[port])
            if label[0] == "register_data":
                spare = self.spare_of[("register", label[1])]
                self.join(origin, spare, "D", self.positions[spare])
                continue
            instance, pin = sinks[port]
            self.join(origin, instance, pin, sink_places[port] or centre)
            self.report.append(f"rewired   {instance or 'port'}/{pin}")

        self.drive_long_nets()
        self.write_lines()

    def join(self, origin, instance, pin, place):
        kind, value = origin
        if kind == "frozen":
            nets = [(net, self.nearest_pin(net, place)) for net in value]
            net, _ = min(nets, key=lambda item: distance(item[1], place))
            self.branches[net].append((instance, pin, place))
            return
        if kind == "constant":
            net = self.spares.tie(value, place)
            self.branches[net].append((instance, pin, place))
            return
        if origin not in self.net_of:
            raise ChangeError(f"{kind} {value} is used before it is mapped")
        self.nets[self.net_of[origin]]["loads"].append((instance, pin, place))

    # -------------------------------------------------------------------------
    # Long nets
    # -------------------------------------------------------------------------
    # A new net is judged by the half perimeter of its pins. A branch of a
    # frozen net is judged from the nearest pin of that net, and is left to
    # the frozen driver when that is a buffer or inverter of its own tree, or
    # has the drive of a BUFx4.
    def drive_long_nets(self):
        for name in list(self.nets):
            net = self.nets[name]
            places = [net["driver"][2]] + [place for _, _, place in net["loads"]]
            if half_perimeter(places) <= self.long_net:
                continue
            anchor = net["driver"][2]
            buffer, gap = self.take_buffer(anchor, f"net {name} of {half_perimeter(places):.1f} um")
            inner = self.new_net(net["driver"])
            self.nets[inner]["loads"].append((buffer, "A", self.positions[buffer]))
            net["driver"] = (buffer, "Y", self.positions[buffer])
            self.report.append(f"buffer    {buffer:28s} {LONG_NET_BUFFER:24s} {gap:5.1f} um  "
                               f"drives {name}, {half_perimeter(places):.1f} um")
        for net, loads in list(self.branches.items()):
            if net.startswith("spare_") or self.strong_driver(net):
                continue
            far = []
            for load in loads:
                pin = self.nearest_pin(net, load[2])
                if pin is not None and manhattan(pin, load[2]) > self.long_net:
                    far.append(load)
            if not far:
                continue
            tap = self.nearest_pin(net, self.mean([place for _, _, place in far], None))
            buffer, gap = self.take_buffer(tap, f"a branch of {plain_name(net)}")
            self.branches[net] = [load for load in loads if load not in far] + \
                [(buffer, "A", self.positions[buffer])]
            branch = self.new_net((buffer, "Y", self.positions[buffer]))
            self.nets[branch]["loads"].extend(far)
            self.report.append(f"buffer    {buffer:28s} {LONG_NET_BUFFER:24s} {gap:5.1f} um  "
                               f"drives a branch of {plain_name(net)}")

    def take_buffer(self, anchor, label):
        cell = self.frozen.cells[LONG_NET_BUFFER]
        key = self.spares.class_of(LONG_NET_BUFFER, cell)
        return self.spares.take(key, anchor, self.reach, label, master=LONG_NET_BUFFER)

    def strong_driver(self, net):
        driver = self.frozen.drivers.get(net)
        if driver is None:
            return True
        master = self.frozen.design.cells[driver[0]][0]
        cell = self.frozen.cells[master]
        if cell.kind == "logic" and len(cell.inputs) == 1:
            return True
        return drive_strength(master) >= 4

    def write_lines(self):
        for name in self.nets:
            self.lines.append(("create", name, "", ""))
        for name, net in self.nets.items():
            driver, pin, _ = net["driver"]
            self.lines.append(("connect", driver, pin, name))
            for instance, load_pin, _ in net["loads"]:
                self.connect(instance, load_pin, name)
        for net, loads in self.branches.items():
            for instance, pin, _ in loads:
                self.connect(instance, pin, net)

    def connect(self, instance, pin, net):
        if instance is None:
            self.lines.append(("port", pin, "", net))
        else:
            self.lines.append(("connect", instance, pin, net))

    def centre(self):
        xs = [x for x, _ in self.positions.values()]
        ys = [y for _, y in self.positions.values()]
        return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def topological(simulation):
    cells = simulation.design.cells
    order, done = [], set()
    for start in cells:
        stack = [start]
        while stack:
            name = stack[-1]
            if name in done:
                stack.pop()
                continue
            master, pins = cells[name]
            waiting = [simulation.drivers[pins[pin]][0] for pin in simulation.cells[master].inputs
                       if pins.get(pin) in simulation.drivers and simulation.drivers[pins[pin]][0] not in done]
            if waiting:
                if len(stack) > len(cells) + 1:
                    raise ChangeError("the remapped patch has a loop")
                stack.extend(waiting)
                continue
            done.add(name)
            order.append(name)
            stack.pop()
    return order


def distance(first, second):
    if first is None or second is None:
        return float("inf")
    return math.hypot(first[0] - second[0], first[1] - second[1])


def manhattan(first, second):
    if first is None or second is None:
        return float("inf")
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def half_perimeter(places):
    places = [place for place in places if place]
    if len(places) < 2:
        return 0.0
    xs = [x for x, _ in places]
    ys = [y for _, y in places]
    return max(xs) - min(xs) + max(ys) - min(ys)


def drive_strength(master):
    """Drive of a kit cell from its name (NAND2x1 is 1, BUFx6f is 6, INVxp67 is 0.67)."""
    match = re.search(r"x(p?)(\d+)[a-z]*_ASAP7", master)
    if not match:
        return 0.0
    return float(("0." if match.group(1) else "") + match.group(2))


# -----------------------------------------------------------------------------
# Sink behind the hold and repair buffers
# -----------------------------------------------------------------------------
# A changed input is rewired where its chain of buffers starts, so that the
# hold buffers of the frozen layout stay in the path.
def chain_start(frozen, instance, pin):
    while True:
        net = frozen.design.cells[instance][1][pin]
        driver = frozen.drivers.get(net)
        if driver is None or len(frozen.loads.get(net, [])) != 1:
            return instance, pin
        name, output = driver
        master = frozen.design.cells[name][0]
        cell = frozen.cells[master]
        if cell.kind != "logic" or len(cell.inputs) != 1 or cell.outputs[output].strip() != cell.inputs[0]:
            return instance, pin
        instance, pin = name, cell.inputs[0]


def main():
    parser = argparse.ArgumentParser(description="metal-only change list from a resynthesized netlist")
    parser.add_argument("--frozen-def", required=True, help="final DEF of the frozen layout")
    parser.add_argument("--netlist", required=True, help="netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell used")
    parser.add_argument("--spares", nargs="+", required=True, help="name patterns of spare and tie cells")
    parser.add_argument("--ignore", nargs="*", default=[], help="name patterns of compare points left out")
    parser.add_argument("--reach", type=float, default=25.0, help="farthest spare from its anchor, um")
    parser.add_argument("--long-net", type=float, required=True,
                        help="longest new net that an x1 gate drives, um")
    parser.add_argument("--max-gates", type=int, default=200)
    parser.add_argument("--width", type=int, default=4096, help="random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--remap", required=True, help="command that maps the patch onto the spare cells")
    parser.add_argument("--work", required=True, help="folder for the patch and its remap")
    parser.add_argument("--out", required=True, help="change list")
    parser.add_argument("--used", required=True, help="list of the spares used")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.lib)
        functions = Functions(cells)
        frozen_design = read_def(args.frozen_def)
        new_design = read_verilog(args.netlist, args.top)
        for design, label in ((frozen_design, args.frozen_def), (new_design, args.netlist)):
            unknown = sorted({master for master, _ in design.cells.values()
                              if master not in cells and not physical(master)})
            if unknown:
                raise ChangeError(f"{label} uses cells with no Liberty: {' '.join(unknown[:5])}")
        frozen = Simulation(frozen_design, cells, functions, args.width, args.seed)
        new = Simulation(new_design, cells, functions, args.width, args.seed)

        frozen_points = kept_points(compare_points(frozen), args.ignore)
        new_points = kept_points(compare_points(new), args.ignore)
        changed, added, removed = [], [], []
        for key, (instance, pin, net) in sorted(new_points.items()):
            if key not in frozen_points:
                if key[0] == "register":
                    added.append(key)
                    continue
                raise ChangeError(f"{key[0]} {key[1]} is new, and only registers can come from spares")
            if new.value(net) != frozen.value(frozen_points[key][2]):
                changed.append(key)
        removed = [key for key in frozen_points if key not in new_points and key[0] == "register"
                   and not any(fnmatch.fnmatchcase(plain_name(frozen_points[key][0]), pattern)
                               for pattern in args.spares)]

        patch = Patch(new, frozen, max(4, args.width // 1024), args.max_gates)
        target_pins = {}
        outputs = []
        for key in changed:
            instance, pin, _ = frozen_points[key]
            if instance is not None:
                instance, pin = chain_start(frozen, instance, pin)
            target_pins[("target", key)] = (instance, pin)
            outputs.append((("target", key), new_points[key][2]))
            patch.resolve(new_points[key][2])
        for key in added:
            master, pins = new.design.cells[new_points[key][0]]
            patch.resolve(pins[cells[master].output_pins()[0]])
        for name in patch.registers:
            outputs.append((("register_data", name), new.design.cells[name][1]["D"]))

        module = PatchModule(patch, functions)
        module.build(outputs)
        positions = cell_positions(frozen_design)
        spares = Spares(frozen, functions, args.spares, positions)
        mapped = remap(module, spares, cells, functions, args) if outputs else None
        change = ChangeList(patch, module, mapped, functions, spares, positions, args.reach, args.long_net,
                            port_positions(frozen_design))
        if outputs:
            change.build(target_pins)
    except ChangeError as error:
        sys.exit(f"change_list: stopped: {error}")

    with open(args.out, "w") as out:
        out.write("# action\tinstance\tpin\tnet\n")
        for line in change.lines:
            out.write("\t".join(line) + "\n")
    with open(args.used, "w") as out:
        out.write("".join(name + "\n" for name in spares.used))
    lines = [("changed compare points", len(changed))]
    lines += [f"  {kind:12s} {name}" for kind, name in changed]
    lines += [("new registers", len(added))] + [f"  {name}" for _, name in added]
    lines += [("registers only in the frozen layout", len(removed))] + [f"  {name}" for _, name in removed]
    lines += [("gates of the new netlist", len(patch.gates)),
              ("gates after the remap", len(mapped.design.cells) if mapped else 0),
              ("spares used", len(spares.used)),
              ("new nets", change.created)]
    with open(args.report, "w") as out:
        for line in lines + change.report:
            out.write((f"{line[0]:38s}{line[1]}" if isinstance(line, tuple) else line) + "\n")
    print(open(args.report).read(), end="")
    if not changed and not added:
        print("change_list: the new netlist matches the frozen layout at every compare point")


# -----------------------------------------------------------------------------
# Remap
# -----------------------------------------------------------------------------
# Synthesis maps the patch with only the masters of the free spares allowed.
def remap(module, spares, cells, functions, args):
    os.makedirs(args.work, exist_ok=True)
    source = os.path.join(args.work, "eco_patch.v")
    netlist = os.path.join(args.work, "eco_patch.mapped.v")
    with open(source, "w") as out:
        out.write(module.text())
    masters = sorted({spares.masters[name] for names in spares.free.values() for name in names
                      if cells[spares.masters[name]].kind == "logic"})
    environment = dict(os.environ, ECO_PATCH_RTL=source, ECO_PATCH_NETLIST=netlist,
                       ECO_SPARE_CELLS=" ".join(masters))
    log = os.path.join(args.work, "eco_patch.log")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.remap), stdout=handle, stderr=subprocess.STDOUT,
                                env=environment).returncode
    if status != 0 or not os.path.exists(netlist):
        raise ChangeError(f"the remap onto spare cells failed, see {log}")
    design = read_verilog(netlist, "eco_patch")
    for name, (master, _) in design.cells.items():
        if master not in masters:
            raise ChangeError(f"the remap used {master}, which no free spare is")
    return Simulation(design, cells, functions, 64, args.seed)


def kept_points(points, patterns):
    return {key: point for key, point in points.items()
            if not any(fnmatch.fnmatchcase(key[1], pattern) for pattern in patterns)}


def physical(master):
    return master.startswith(("FILLER", "DECAP", "TAPCELL"))


if __name__ == "__main__":
    main()
