#!/usr/bin/env python3
# =============================================================================
# change_list.py : metal-only change list from a resynthesized netlist
# =============================================================================

import argparse
import fnmatch
import math
import os
import random
import shlex
import subprocess
import sys
from collections import defaultdict

from cell_library import Functions, read_liberty
from designs import cell_positions, plain_name, read_def, read_verilog, register_key

SOURCE_KINDS = ("register", "latch", "clock_gate", "unknown", "macro")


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

    def class_of(self, master, cell):
        if master not in self.classes:
            if cell.kind == "register":
                self.classes[master] = ("register", tuple(sorted(cell.outputs)))
            elif cell.kind == "logic":
                self.classes[master] = self.functions.signature(master)[0]
            else:
                self.classes[master] = (cell.kind, master)
        return self.classes[master]

    def take(self, key, anchor, reach, label):
        best, best_distance = None, None
        for name in self.free.get(key, []):
            gap = distance(self.positions[name], anchor)
            if best is None or gap < best_distance:
                best, best_distance = name, gap
        if best is None or best_distance > reach:
            where = f"({anchor[0]:.1f}, {anchor[1]:.1f}) um"
            nearest = f"; the nearest is {best_distance:.1f} um away" if best else "; none is left"
            raise ChangeError(f"no spare for {label} within {reach:g} um of {where}{nearest}")
        self.free[key].remove(best)
        self.used.append(best)
        return best, best_distance

    def tie(self, value, anchor):
        if not self.ties[value]:
            raise ChangeError(f"the change needs a constant {value}, and no spare tie cell gives it")
        return min(self.ties[value], key=lambda tie: distance(tie[1], anchor))[0]


# -----------------------------------------------------------------------------
# Change list
# -----------------------------------------------------------------------------
class ChangeList:
    def __init__(self, patch, module, mapped, functions, spares, positions, reach):
        self.patch = patch
        self.module = module
        self.mapped = mapped
        self.functions = functions
        self.spares = spares
        self.positions = positions
        self.reach = reach
        self.frozen = patch.frozen
        self.lines = []
        self.report = []
        self.created = 0
        self.net_of = {}
        self.place_of = {}
        self.port_keys = {port: key for key, port in module.inputs.items()}
        self.port_of_net = {net: port for port, net in mapped.design.ports.items()} if mapped else {}

    def new_net(self):
        self.created += 1
        name = f"eco_net_{self.created}"
        self.lines.append(("create", name, "", ""))
        return name

    def connect(self, instance, pin, net):
        self.lines.append(("connect", instance, pin, net))

    def frozen_place(self, net):
        driver = self.frozen.drivers.get(net)
        if driver and driver[0] in self.positions:
            return self.positions[driver[0]]
        return None

    # Mapped nets: an input port of the patch, a constant, or a spare's output
    def origin(self, net):
        if net in self.mapped.design.constants:
            return ("constant", self.mapped.design.constants[net])
        port = self.port_of_net.get(net)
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

    def place(self, origin):
        kind, value = origin
        if kind == "frozen":
            places = [self.frozen_place(net) for net in value]
            places = [place for place in places if place]
            return places[0] if places else None
        return self.place_of.get(origin)

    def source(self, origin, anchor):
        kind, value = origin
        if kind == "frozen":
            return min(value, key=lambda net: distance(self.frozen_place(net), anchor))
        if kind == "constant":
            return self.spares.tie(value, anchor)
        if origin not in self.net_of:
            raise ChangeError(f"{kind} {value} is used before it is mapped")
        return self.net_of[origin]

    def mean(self, points, fallback):
        points = [point for point in points if point]
        if not points:
            return fallback
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def build(self, target_pins):
        sinks = {port: target_pins[label] for port, label in self.module.outputs.items()
                 if label in target_pins}
        sink_places = [self.positions.get(instance) for instance, _ in sinks.values() if instance]
        centre = self.mean(sink_places, None) or self.centre()

        # Spare flops for the new registers, near the changed inputs
        for name in self.patch.registers:
            master = self.patch.new.design.cells[name][0]
            self.check_clock(name)
            key = self.spares.class_of(master, self.patch.new.cells[master])
            spare, gap = self.spares.take(key, centre, self.reach, f"register {register_key(name)}")
            spare_pins = self.frozen.design.cells[spare][1]
            if not spare_pins.get("CLK"):
                raise ChangeError(f"spare flop {spare} has no clock")
            output = self.new_net()
            self.net_of[("register", name)] = output
            self.place_of[("register", name)] = self.positions[spare]
            self.connect(spare, self.frozen.cells[self.frozen.design.cells[spare][0]].output_pins()[0], output)
            self.report.append(f"register  {spare:28s} {self.frozen.design.cells[spare][0]:24s} "
                               f"{gap:5.1f} um  {register_key(name)}")

        # Mapped gates, inputs first
        cells = self.mapped.design.cells
        order = topological(self.mapped)
        register_places = {port: self.place_of[("register", label[1])]
                           for port, label in self.module.outputs.items() if label[0] == "register_data"}
        for name in order:
            if self.is_buffer(name):
                continue
            master, pins = cells[name]
            cell = self.mapped.cells[master]
            origins = {pin: self.origin(pins[pin]) for pin in cell.inputs}
            outputs = [self.port_of_net.get(net) for pin, net in pins.items() if pin in cell.outputs]
            loads = [self.positions.get(sinks[port][0]) for port in outputs if port in sinks and sinks[port][0]]
            loads += [register_places[port] for port in outputs if port in register_places]
            anchor = self.mean([self.place(origin) for origin in origins.values()] + loads, centre)
            key, order_new = self.functions.signature(master)
            spare, gap = self.spares.take(key, anchor, self.reach, master)
            spare_master = self.frozen.design.cells[spare][0]
            _, order_spare = self.functions.signature(spare_master)
            output = self.new_net()
            self.net_of[("cell", name)] = output
            self.place_of[("cell", name)] = self.positions[spare]
            for new_pin, spare_pin in zip(order_new, order_spare):
                self.connect(spare, spare_pin, self.source(origins[new_pin], self.positions[spare]))
            self.connect(spare, self.frozen.cells[spare_master].output_pins()[0], output)
            self.report.append(f"gate      {spare:28s} {spare_master:24s} {gap:5.1f} um")

        # Changed inputs and the new registers' data
        for port, label in self.module.outputs.items():
            origin = self.origin(self.mapped.design.ports[port])
            if label[0] == "register_data":
                spare_place = self.place_of[("register", label[1])]
                spare = self.spare_at(("register", label[1]))
                self.connect(spare, "D", self.source(origin, spare_place))
                continue
            instance, pin = sinks[port]
            anchor = self.positions.get(instance) if instance else centre
            if instance is None:
                self.lines.append(("port", pin, "", self.source(origin, anchor)))
            else:
                self.connect(instance, pin, self.source(origin, anchor))
            self.report.append(f"rewired   {instance or 'port'}/{pin}")

    def check_clock(self, name):
        """Spare flops hang on the ungated core clock, so a new register must too."""
        new = self.patch.new
        net = new.design.cells[name][1].get("CLK")
        while net in new.drivers:
            driver, _ = new.drivers[net]
            master, pins = new.design.cells[driver]
            cell = new.cells[master]
            if cell.kind != "logic" or len(cell.inputs) != 1 or cell.outputs[cell.output_pins()[0]].strip() != cell.inputs[0]:
                raise ChangeError(f"register {register_key(name)} is clocked through {driver} ({master}), "
                                  f"and the spare flops are on the ungated clock")
            net = pins[cell.inputs[0]]
        if net not in new.design.ports.values():
            raise ChangeError(f"register {register_key(name)} has no clock from a port")

    def spare_at(self, origin):
        net = self.net_of[origin]
        for action, instance, pin, line_net in self.lines:
            if action == "connect" and line_net == net:
                return instance
        raise ChangeError(f"{origin[1]} has no spare")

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
        change = ChangeList(patch, module, mapped, functions, spares, positions, args.reach)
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
