#!/usr/bin/env python3
# =============================================================================
# slice_place.py : bit-sliced register columns of the refit tile
# =============================================================================

import argparse
import math
import re
import sys
from dataclasses import dataclass, field

STAGES = 14
BLOCK_ROWS = 18

# Stage held by each block position, from the bottom of the column up. The
# fold puts stage 13 next to stage 0 and every stage two blocks from the next.
FOLDED_RING = [0, 13, 1, 12, 2, 11, 3, 10, 4, 9, 5, 8, 6, 7]

# Registers go by the names of a flat Yosys read, which count over a whole
# unpacked array with element 0 in the top bits. Each pattern is tried on
# every name of a register, so that a ring register named after a view such
# as cov_stage12 is still found under u_state.stage[12].cov.

# Registers of the state ring: stage[k].<word>[flat bit]
RING = r"(?:^|\.)u_state\.stage\[(?P<block>\d+)\]\.{word}\[(?P<flat>\d+)\]$"

# Slot file entries: file_entry[s].<word>[flat bit]
FILE = r"(?:^|\.)u_state\.file_entry\[(?P<block>\d+)\]\.(?:recip_file\.)?{word}\[(?P<flat>\d+)\]$"

# Covariance lanes: lane[l].u_lane.s<k>_<word>_q[bit]
LANE = r"(?:^|\.)lane\[{lane}\]\.u_lane\.(?:with_ms\.)?s(?P<block>\d+)_{word}_q\[(?P<flat>\d+)\]$"

STATE_BITS = 18
CHI2_BITS = 16


@dataclass
class Column:
    """One column of the array: a name, its width in flops and its words.

    Each word is a regular expression whose groups give the block (stage or
    file entry) and the flat bit. A word of an array takes one element of
    it: element index of count elements, bits wide each. Within a block the
    words of the column are packed in order, one flop wide and 18 rows tall
    each, so that a block of a column two flops wide holds two such stacks
    side by side.
    """

    name: str
    words: list
    element: tuple = None
    width: int = 1
    gap: float = 1.0
    folded: bool = True
    registers: dict = field(default_factory=dict)

    def bit(self, flat):
        if self.element is None:
            return flat
        index, count, bits = self.element
        low = (count - 1 - index) * bits
        return flat - low if low <= flat < low + bits else None


def ring_column(word, index, count, gap, bits=STATE_BITS):
    return Column(f"{word}{index}", [RING.format(word=word)], element=(index, count, bits), gap=gap)


def file_column(word, index, count, gap):
    element = (index, count, STATE_BITS) if index is not None else None
    name = f"file_{word}{index if index is not None else ''}"
    return Column(name, [FILE.format(word=word)], element=element, gap=gap, folded=False)


def lane_column(lane, gap):
    words = ["operand_a", "operand_b", "square", "recip", "update", "ms"]
    return Column(f"lane{lane}", [LANE.format(lane=lane, word=word) for word in words],
                  width=2, gap=gap)


# -----------------------------------------------------------------------------
# Column plan, west to east
# -----------------------------------------------------------------------------
# The seed words only ride the ring and sit close together at the west end.
# The chi-square sums and corrections follow, then a wide gap in the middle
# of the array for the residual, gain and reciprocal logic. East of it stand
# the slot file, which that logic writes and the lanes read, and the
# covariance terms, each lane between the two terms that it updates (lane l
# updates term l in the first pass and term l + 5 in the second). The gaps
# are relative shares of the free width and follow the logic of each column.
MIDDLE_GAP = 14.0

PLAN = (
    [ring_column("seed", i, 5, 0.3) for i in range(5)]
    + [ring_column("chi2", b, 2, 0.8, CHI2_BITS) for b in range(2)]
    + [ring_column("dx", i, 5, 1.2) for i in range(4)]
    + [ring_column("dx", 4, 5, MIDDLE_GAP)]
    + [file_column("hp", i, 5, 0.8) for i in range(5)]
    + [file_column("recip", b, 2, 0.8) for b in range(2)]
    + [file_column("ms", None, 1, 2.0)]
)
for lane in range(5):
    PLAN.append(ring_column("cov", lane, 9, 0.8))
    PLAN.append(lane_column(lane, 0.8))
    if lane + 5 < 9:
        PLAN.append(ring_column("cov", lane + 5, 9, 2.5))
PLAN[-1].gap = 0.0


# -----------------------------------------------------------------------------
# Floorplan inputs
# -----------------------------------------------------------------------------
@dataclass
class Row:
    y: float
    orient: str
    x_min: float
    x_max: float
    site: float


def read_inputs(path):
    core, rows, fixed, registers = None, [], [], {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "core":
                core = [float(value) for value in fields[1:5]]
            elif kind == "row":
                rows.append(Row(float(fields[1]), fields[2], float(fields[3]),
                                float(fields[4]), float(fields[5])))
            elif kind == "fixed":
                fixed.append([float(value) for value in fields[1:5]])
            elif kind == "register":
                registers[fields[1]] = (fields[2], float(fields[3]))
    if core is None or not rows:
        sys.exit(f"{path}: no core or rows")
    rows.sort(key=lambda row: row.y)
    return core, rows, fixed, registers


def read_aliases(path):
    """Every name of each register, under each of those names."""
    aliases = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, _, others = line.rstrip("\n").partition("\t")
            names = [name] + others.split()
            for alias in names:
                aliases[alias] = names
    if not aliases:
        sys.exit(f"{path} lists no register")
    return aliases


def register_name(instance):
    """Register name of a flop instance: escapes and the cell tag go."""
    return re.sub(r"\$_\w+_$", "", instance.replace("\\", ""))


# -----------------------------------------------------------------------------
# Matching
# -----------------------------------------------------------------------------
def assign_registers(plan, registers, aliases):
    """Fill each column's blocks with (name, width) by block and row."""
    patterns = [(column, order, re.compile(word))
                for column in plan for order, word in enumerate(column.words)]
    taken = set()
    for instance, (_, width) in registers.items():
        plain = register_name(instance)
        for column, order, pattern in patterns:
            for name in aliases.get(plain, [plain]):
                match = pattern.search(name)
                bit = column.bit(int(match.group("flat"))) if match else None
                if bit is not None:
                    break
            if bit is None:
                continue
            if instance in taken:
                sys.exit(f"{instance} matches two columns")
            taken.add(instance)
            block = int(match.group("block"))
            column.registers.setdefault(block, []).append((order, bit, instance, width))
    for column in plan:
        if not column.registers:
            sys.exit(f"column {column.name} matches no register")
    return taken


def block_position(column, block, blocks):
    """Position of a block from the bottom of the column."""
    if column.folded and len(blocks) <= STAGES and max(blocks) < STAGES:
        return FOLDED_RING.index(block)
    return sorted(blocks).index(block)


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
def column_width(column, site):
    widest = max(width for cells in column.registers.values() for *_, width in cells)
    return column.width * math.ceil(widest / site - 1e-6) * site


def fixed_by_row(rows, fixed):
    """x spans of the fixed cells (taps) in each row."""
    spans = {}
    for row in rows:
        spans[row.y] = [(x0, x1) for x0, y0, x1, y1 in fixed if y0 < row.y + 0.01 < y1]
    return spans


def clear_of_fixed(x, width, rows, spans):
    for row in rows:
        for x0, x1 in spans[row.y]:
            if x0 < x + width - 1e-6 and x < x1 - 1e-6:
                return False
    return True


def place_columns(plan, core, rows, fixed):
    site = rows[0].site
    row_height = rows[1].y - rows[0].y
    array_rows = STAGES * BLOCK_ROWS
    top_margin = 4
    first_row = len(rows) - top_margin - array_rows
    if first_row < 0:
        sys.exit("the core is too short for a column of the ring")
    column_rows = rows[first_row:first_row + array_rows]

    widths = [column_width(column, site) for column in plan]
    west, east = core[0] + 4 * site, core[2] - 4 * site
    free = east - west - sum(widths)
    shares = sum(column.gap for column in plan)
    if free < 0:
        sys.exit("the columns are wider than the core")

    spans = fixed_by_row(column_rows, fixed)
    origins = []
    ideal = west
    previous_end = west
    for column, width in zip(plan, widths):
        x = west + round((ideal - west) / site) * site
        right = max(x, previous_end)
        while not clear_of_fixed(right, width, column_rows, spans):
            right += site
        left = x
        while left >= previous_end and not clear_of_fixed(left, width, column_rows, spans):
            left -= site
        if left >= previous_end and (x - left < right - x or right + width > east):
            x = left
        else:
            x = right
        if x + width > east + 1e-6:
            sys.exit(f"column {column.name} runs past the east edge of the core")
        origins.append(x)
        previous_end = x + width
        ideal += width + free * column.gap / shares
    return column_rows, row_height, origins, widths


def slots(plan, column_rows, origins):
    """(name, x, y, orient) of every placed register."""
    placed = []
    for column, origin in zip(plan, origins):
        blocks = sorted(column.registers)
        pitch = max(width for cells in column.registers.values() for *_, width in cells)
        pitch = math.ceil(pitch / column_rows[0].site - 1e-6) * column_rows[0].site
        for block in blocks:
            cells = sorted(column.registers[block])
            base = block_position(column, block, blocks) * BLOCK_ROWS
            if len(cells) > BLOCK_ROWS * column.width:
                sys.exit(f"column {column.name} block {block}: {len(cells)} registers "
                         f"for {BLOCK_ROWS * column.width} slots")
            for slot, (_, _, name, _) in enumerate(cells):
                row = column_rows[base + slot % BLOCK_ROWS]
                x = origin + (slot // BLOCK_ROWS) * pitch
                placed.append((name, x, row.y, row.orient))
    return placed


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description="bit-sliced register columns")
    parser.add_argument("--inputs", required=True, help="rows, fixed cells and registers")
    parser.add_argument("--commands", required=True, help="placement commands to write")
    parser.add_argument("--slots", required=True, help="slot table to write")
    parser.add_argument("--report", required=True, help="column report to write")
    parser.add_argument("--aliases", required=True, help="other names of each register")
    args = parser.parse_args()

    core, rows, fixed, registers = read_inputs(args.inputs)
    aliases = read_aliases(args.aliases)
    taken = assign_registers(PLAN, registers, aliases)
    column_rows, row_height, origins, widths = place_columns(PLAN, core, rows, fixed)
    placed = slots(PLAN, column_rows, origins)

    with open(args.commands, "w") as out:
        for name, x, y, orient in placed:
            out.write(f"place_inst -name {tcl_name(name)} -location {{{x:.3f} {y:.3f}}} "
                      f"-orientation {orient} -status LOCKED\n")

    with open(args.slots, "w") as out:
        out.write("register\tx_um\ty_um\torient\n")
        for name, x, y, orient in placed:
            out.write(f"{name}\t{x:.3f}\t{y:.3f}\t{orient}\n")

    with open(args.report, "w") as out:
        bottom = column_rows[0].y
        top = column_rows[-1].y + row_height
        out.write(f"array rows {bottom:.2f} to {top:.2f} um, {len(placed)} of "
                  f"{len(registers)} registers placed\n\n")
        out.write(f"{'column':<12} {'x_um':>8} {'width_um':>9} {'registers':>10}\n")
        for column, origin, width in zip(PLAN, origins, widths):
            count = sum(len(cells) for cells in column.registers.values())
            out.write(f"{column.name:<12} {origin:>8.3f} {width:>9.3f} {count:>10}\n")

    print(f"slice placement: {len(placed)} of {len(registers)} registers in "
          f"{len(PLAN)} columns ({len(taken)} matched)")


if __name__ == "__main__":
    main()
