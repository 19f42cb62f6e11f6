# =============================================================================
# verilog_netlist.py : structural Verilog reader and flattener
# =============================================================================

import re
from dataclasses import dataclass, field

from figures import CheckError

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
RANGE = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")
CONNECTION = re.compile(r"\.\s*(" + IDENTIFIER + r")\s*\(")
INSTANCE_HEAD = re.compile(r"(" + IDENTIFIER + r")\s*(#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\((.*)\)\s*$",
                           re.S)
SIZED_CONSTANT = re.compile(r"(\d+)\s*'\s*([bhdo])\s*([0-9a-fA-FxXzZ_?]+)$")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "wand", "wor")


class NetlistError(CheckError):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def plain(name):
    """Escaped identifiers lose their backslash and keep the rest of the name."""
    return name[1:] if name.startswith("\\") else name


@dataclass
class Instance:
    cell: str
    name: str
    connections: dict


@dataclass
class Module:
    name: str
    path: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def port_bits(self, port):
        return expand(port, self.ranges.get(port))

    def bits(self, expression):
        """Bit names of an expression, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise NetlistError(f"{self.name}: cannot read '{expression}'")
            inner = expression[1:-1].strip()
            replication = re.match(r"(\d+)\s*\{(.*)\}$", inner, re.S)
            if replication:
                return int(replication.group(1)) * self.bits("{" + replication.group(2) + "}")
            result = []
            for part in split_top_level(inner):
                result.extend(self.bits(part))
            return result
        constant = SIZED_CONSTANT.match(expression.replace(" ", ""))
        if constant:
            return constant_bits(*constant.groups())
        match = re.match(r"(" + IDENTIFIER + r")\s*(\[.*\])?$", expression, re.S)
        if not match:
            raise NetlistError(f"{self.name}: cannot read '{expression}'")
        name = plain(match.group(1).strip())
        select = match.group(2)
        if select is None:
            return expand(name, self.ranges.get(name))
        part = RANGE.match(select)
        if part:
            return expand(name, (int(part.group(1)), int(part.group(2))))
        index = re.match(r"\[\s*(-?\d+)\s*\]$", select)
        if not index:
            raise NetlistError(f"{self.name}: cannot read '{expression}'")
        return [f"{name}[{index.group(1)}]"]


def expand(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(width, base, digits):
    digits = digits.replace("_", "").lower()
    width = int(width)
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join("x" * 4 if d == "x" else "z" * 4 if d == "z" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        text = "".join(format(int(d, 8), "03b") for d in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in text]


def split_top_level(text):
    parts, depth, start = [], 0, 0
    for at, char in enumerate(text):
        if char in "{([":
            depth += 1
        elif char in "})]":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:at])
            start = at + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def connections_of(text, module, instance):
    connections = {}
    at = 0
    while True:
        match = CONNECTION.search(text, at)
        if not match:
            break
        depth, end = 1, match.end()
        while depth:
            if end >= len(text):
                raise NetlistError(f"{module}: instance {instance} has an unbalanced connection")
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        connections[plain(match.group(1))] = text[match.end():end - 1]
        at = end
    if not connections and text.strip():
        raise NetlistError(f"{module}: instance {instance} connects by position, which is not read")
    return connections


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, re.S):
            module = read_module(plain(match.group(1)), match.group(2), path)
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} is defined twice")
            modules[module.name] = module
    if not modules:
        raise NetlistError(f"no module in {' '.join(paths)}")
    return modules


def read_module(name, body, path):
    module = Module(name, path)
    header, _, body = body.partition(";")
    header = header.strip()
    if header.startswith("#"):
        raise NetlistError(f"{path}: module {name} has parameters, which a netlist should not")
    if header.startswith("("):
        for part in split_top_level(header[1:header.rfind(")")]):
            words = part.split()
            if words and words[0] in ("input", "output", "inout"):
                declare(module, part)
            else:
                module.ports.append(plain(part.strip()))
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in DECLARATIONS:
            declare(module, statement)
        elif word == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            module.assigns.append((left.strip(), right.strip()))
        elif word in ("specify", "endspecify", "initial", "always", "parameter", "localparam", "timeunit",
                      "timeprecision", "genvar", "function", "task"):
            raise NetlistError(f"{path}: module {name} holds '{word}', which is not structural")
        else:
            match = INSTANCE_HEAD.match(statement)
            if not match:
                raise NetlistError(f"{path}: module {name}: cannot read '{statement[:120]}'")
            instance = plain(match.group(3).strip())
            module.instances.append(Instance(plain(match.group(1).strip()), instance,
                                             connections_of(match.group(4), name, instance)))
    return module


def declare(module, statement):
    words = statement.split(None, 1)
    kind = words[0]
    rest = words[1] if len(words) > 1 else ""
    rest = re.sub(r"^(wire|reg|logic|signed|tri)\s+", "", rest)
    bounds = None
    part = RANGE.match(rest.strip())
    if part:
        bounds = (int(part.group(1)), int(part.group(2)))
        rest = rest.strip()[part.end():]
    for name in split_top_level(rest):
        name = plain(name.split("=")[0].strip())
        if not name:
            continue
        if kind in ("input", "output", "inout"):
            module.directions[name] = kind
            if name not in module.ports:
                module.ports.append(name)
        if bounds is not None:
            module.ranges[name] = bounds


def read_cell_directions(paths):
    """Pin directions of every module in the cell and macro models."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, re.S):
            pins = {}
            header = match.group(2).split(";", 1)[0]
            for statement in [header] + match.group(2).split(";")[1:]:
                for found in re.finditer(r"\b(input|output|inout)\b([^;()]*)", statement):
                    names = re.sub(r"\b(wire|reg|logic|signed)\b", " ", found.group(2))
                    names = RANGE.sub(" ", names)
                    for pin in re.split(r"[\s,]+", names.strip()):
                        if re.fullmatch(r"[A-Za-z_][\w$]*", pin):
                            pins[pin] = found.group(1)
            directions[plain(match.group(1))] = pins
    return directions


# -----------------------------------------------------------------------------
# Flat view
# -----------------------------------------------------------------------------
@dataclass
class Flat:
    cells: list = field(default_factory=list)
    ports: dict = field(default_factory=dict)
    directions: dict = field(default_factory=dict)
    constants: dict = field(default_factory=dict)


class Nets:
    """Net numbers for names, with aliases joined by assign statements."""

    def __init__(self):
        self.parent = []

    def new(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)


def flatten(modules, top, leaf_cells=()):
    """Leaf cells as (path, cell, {pin bit: net}), with constants on nets of their own."""
    if top not in modules:
        raise NetlistError(f"the netlists define no module {top}")
    nets = Nets()
    constants = {}
    flat = Flat()
    scope = {}
    for port in modules[top].ports:
        for bit in modules[top].port_bits(port):
            scope[bit] = nets.new()
            flat.ports[bit] = scope[bit]
            flat.directions[bit] = modules[top].directions.get(port, "")
    expand_module(modules, modules[top], "", scope, nets, constants, flat, set(leaf_cells))
    flat.cells = [(path, cell, {pin: nets.find(net) for pin, net in pins.items()})
                  for path, cell, pins in flat.cells]
    flat.ports = {bit: nets.find(net) for bit, net in flat.ports.items()}
    flat.constants = {nets.find(net): value for value, net in constants.items()}
    return flat


def expand_module(modules, module, prefix, scope, nets, constants, flat, leaf_cells):
    def net_of(bit):
        if bit.startswith("1'b"):
            if bit not in constants:
                constants[bit] = nets.new()
            return constants[bit]
        if bit not in scope:
            scope[bit] = nets.new()
        return scope[bit]

    for left, right in module.assigns:
        left_bits, right_bits = module.bits(left), module.bits(right)
        if len(left_bits) != len(right_bits):
            raise NetlistError(f"{module.name}: assign {left} = {right} joins unequal widths")
        for left_bit, right_bit in zip(left_bits, right_bits):
            nets.join(net_of(left_bit), net_of(right_bit))

    for instance in module.instances:
        path = prefix + instance.name
        child = modules.get(instance.cell)
        if child is None or instance.cell in leaf_cells:
            pins = {}
            for pin, expression in instance.connections.items():
                bits = module.bits(expression)
                if len(bits) == 1:
                    pins[pin] = net_of(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net_of(bit)
            flat.cells.append((path, instance.cell, pins))
            continue
        inner = {}
        for pin, expression in instance.connections.items():
            if pin not in child.directions:
                raise NetlistError(f"{module.name}: {instance.name} connects {pin}, "
                                   f"which {child.name} does not have")
            outer_bits = module.bits(expression)
            inner_bits = child.port_bits(pin)
            if outer_bits and len(outer_bits) != len(inner_bits):
                raise NetlistError(f"{module.name}: {instance.name}.{pin} joins {len(outer_bits)} bits "
                                   f"to {len(inner_bits)}")
            for outer_bit, inner_bit in zip(outer_bits, inner_bits):
                inner[inner_bit] = net_of(outer_bit)
        expand_module(modules, child, path + "/", inner, nets, constants, flat, leaf_cells)
