# =============================================================================
# cell_library.py : cell pins and functions from Liberty
# =============================================================================

import gzip
import itertools
import re
from dataclasses import dataclass, field

TOKENS = re.compile(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)|\b(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)"
                    r"|\bdirection\s*:\s*(\w+)|(?<![\w_])function\s*:\s*\"([^\"]*)\""
                    r"|\b(ff|latch|statetable)\s*\(|(clock_gating_integrated_cell)")


class LibraryError(Exception):
    pass


@dataclass
class Cell:
    name: str
    inputs: list = field(default_factory=list)
    outputs: dict = field(default_factory=dict)
    kind: str = "logic"

    def output_pins(self):
        return list(self.outputs)

    def is_output(self, pin):
        return pin.split("[")[0] in self.outputs

    def is_input(self, pin):
        return pin.split("[")[0] in self.inputs


# -----------------------------------------------------------------------------
# Liberty reading
# -----------------------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell, pin = None, None
        for match in TOKENS.finditer(text):
            cell_name, pin_name, direction, function, sequential, gate = match.groups()
            if cell_name:
                cell = cells.setdefault(cell_name, Cell(cell_name))
                pin = None
            elif cell is None:
                continue
            elif pin_name:
                pin = pin_name
            elif direction and pin:
                if direction == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs.setdefault(pin, None)
            elif function is not None and pin in cell.outputs:
                cell.outputs[pin] = function
            elif sequential:
                cell.kind = "register" if sequential == "ff" else "latch"
            elif gate:
                cell.kind = "clock_gate"
    for cell in cells.values():
        if cell.kind != "logic":
            continue
        if not cell.inputs and cell.outputs:
            value = "1" if cell.name.startswith("TIEHI") else "0" if cell.name.startswith("TIELO") else None
            if value is None:
                raise LibraryError(f"{cell.name} has outputs without inputs and is no tie cell")
            cell.kind = "tie"
            cell.outputs = {pin: value for pin in cell.outputs}
        elif any(function is None for function in cell.outputs.values()):
            cell.kind = "unknown"
    return cells


# -----------------------------------------------------------------------------
# Functions
# -----------------------------------------------------------------------------
# Liberty's operators: ! and ' invert, * & and a blank are AND, + | OR, ^ XOR.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    at = 0
    text = text.strip()
    while at < len(text):
        match = FUNCTION_TOKEN.match(text, at)
        if not match:
            raise LibraryError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        at = match.end()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_term():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    def xor_term():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = sum_term()
            if take() != ")":
                raise LibraryError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = sum_term()
    if position != len(tokens):
        raise LibraryError(f"cannot read function '{text}'")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Functions:
    """Compiled output functions of the logic cells, evaluated on bit vectors."""

    def __init__(self, cells):
        self.cells = cells
        self.trees = {}

    def tree(self, cell, pin):
        key = (cell, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.cells[cell].outputs[pin])
        return self.trees[key]

    def output(self, cell, pin, values, mask):
        return evaluate(self.tree(cell, pin), values, mask)

    def truth_table(self, cell, pin, order):
        """Output bits over every input combination, the first input as the lowest bit."""
        size = 1 << len(order)
        mask = (1 << size) - 1
        values = {}
        for index, name in enumerate(order):
            word = 0
            for row in range(size):
                if row >> index & 1:
                    word |= 1 << row
            values[name] = word
        return evaluate(self.tree(cell, pin), values, mask)

    def signature(self, cell):
        """Function class of a single-output cell: the smallest truth table over
        input orders, and the order that gives it."""
        outputs = self.cells[cell].output_pins()
        if len(outputs) != 1:
            return None, None
        inputs = self.cells[cell].inputs
        best, best_order = None, None
        for order in itertools.permutations(inputs):
            table = self.truth_table(cell, outputs[0], order)
            if best is None or table < best:
                best, best_order = table, order
        return (len(inputs), best), best_order
