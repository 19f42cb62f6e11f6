#!/usr/bin/env python3
# =============================================================================
# register_names.py : RTL register names as a flat Yosys read gives them
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

# The clock gate cell is only a box here, so that the read needs no library.
GATE_BOX = "(* blackbox *) module {cell} (output GCLK, input CLK, input ENA, input SE); endmodule\n"

# Registers take the names that remain once the design is flat and its
# constant, unread and narrowed registers are gone. The read stops there,
# since later mapping renames no register.
SCRIPT = """\
read_slang --top {top} --single-unit --compat=vcs --ignore-assertions --ignore-timing {includes} {files} {box}
hierarchy -top {top}
proc -norom
flatten -noscopeinfo
opt_expr -keepdc
opt_clean
wreduce -keepdc
opt_clean
memory_map
opt_clean
write_rtlil {rtlil}
"""

TOKEN = re.compile(r"\{|\}|\d+'[01xzm-]*|[\\$]\S+|\[\d+(?::\d+)?\]")


# -----------------------------------------------------------------------------
# RTLIL reading
# -----------------------------------------------------------------------------
class Module:
    def __init__(self):
        self.wires = {}
        self.connections = []
        self.registers = []
        self.ports = set()


def read_rtlil(path, top):
    module, inside, cell_type, cell_ports = None, False, None, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = words[1] == "\\" + top
                module = Module() if inside else module
                continue
            if not inside:
                continue
            if words[0] == "end" and cell_type is None:
                break
            if words[0] == "wire":
                width, offset, upto, port = 1, 0, False, False
                position = 1
                while position < len(words) - 1:
                    if words[position] == "width":
                        width = int(words[position + 1])
                        position += 2
                    elif words[position] == "offset":
                        offset = int(words[position + 1])
                        position += 2
                    elif words[position] == "upto":
                        upto = True
                        position += 1
                    elif words[position] in ("input", "output", "inout"):
                        port = True
                        position += 2
                    else:
                        position += 1
                module.wires[words[-1]] = (width, offset, upto)
                if port:
                    module.ports.add(words[-1])
            elif words[0] == "cell":
                cell_type, cell_ports = words[1], {}
            elif words[0] == "connect" and cell_type is not None:
                cell_ports[words[1]] = line.split(None, 2)[2].strip()
            elif words[0] == "connect":
                module.connections.append(line.split(None, 1)[1].strip())
            elif words[0] == "end":
                if re.match(r"\$_?(\w*dff\w*|dlatch\w*|sr)_?$", cell_type, re.IGNORECASE):
                    module.registers.append((cell_type, cell_ports.get("\\Q", "")))
                cell_type = None
    if module is None:
        sys.exit(f"{path}: no module {top}")
    return module


def index_of(wires, name, position):
    width, offset, upto = wires[name]
    return offset + (width - 1 - position if upto else position)


def position_of(wires, name, index):
    width, offset, upto = wires[name]
    return width - 1 - (index - offset) if upto else index - offset


def bits(wires, text):
    """Bits of a signal text, least significant first: (wire, position) or a constant."""
    tokens = TOKEN.findall(text)
    chunks, position = [], 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token in "{}":
            continue
        if token[0].isdigit():
            width, value = token.split("'")
            chunks.append([("const", value[len(value) - 1 - i]) for i in range(int(width))])
            continue
        if token not in wires:
            sys.exit(f"unknown wire {token}")
        select = tokens[position] if position < len(tokens) and tokens[position].startswith("[") else None
        if select:
            position += 1
            parts = [int(part) for part in select[1:-1].split(":")]
            high, low = (parts[0], parts[-1])
            indexes = range(min(high, low), max(high, low) + 1)
            if high < low:
                indexes = reversed(indexes)
            chunks.append([(token, position_of(wires, token, index)) for index in indexes])
        else:
            chunks.append([(token, i) for i in range(wires[token][0])])
    # A concatenation lists its most significant part first.
    return [bit for chunk in reversed(chunks) for bit in chunk]


def bit_name(wires, bit):
    name, position = bit
    plain = name[1:] if name.startswith("\\") else name
    if wires[name][0] == 1 and wires[name][1] == 0:
        return plain
    return f"{plain}[{index_of(wires, name, position)}]"


# -----------------------------------------------------------------------------
# Groups of equal nets
# -----------------------------------------------------------------------------
def equal_nets(module):
    parent = {}

    def find(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for connection in module.connections:
        tokens = TOKEN.findall(connection)
        if tokens[0] == "{":
            depth, split = 0, 0
            for split, token in enumerate(tokens, 1):
                depth += {"{": 1, "}": -1}.get(token, 0)
                if depth == 0:
                    break
        else:
            split = 2 if len(tokens) > 1 and tokens[1].startswith("[") else 1
        left_text = " ".join(tokens[:split])
        right_text = " ".join(tokens[split:])
        for left, right in zip(bits(module.wires, left_text), bits(module.wires, right_text)):
            if left[0] != "const" and right[0] != "const":
                parent[find(left)] = find(right)

    groups = defaultdict(list)
    for name, (width, _, _) in module.wires.items():
        if name.startswith("\\"):
            for position in range(width):
                groups[find((name, position))].append((name, position))
    return find, groups


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="register names of a flat Yosys read of the RTL")
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--out", required=True, help="register list for the synthesis")
    parser.add_argument("--aliases", required=True, help="table of each register's other names")
    parser.add_argument("--work", required=True, help="folder for the Yosys files")
    args = parser.parse_args()

    design = json.load(open(args.design))
    top = design["top"]
    os.makedirs(args.work, exist_ok=True)
    box = os.path.join(args.work, "gate_box.v")
    with open(box, "w") as out:
        out.write(GATE_BOX.format(cell="ICGx1_ASAP7_75t_R"))
    rtlil = os.path.join(args.work, f"{top}.flat.il")
    script = os.path.join(args.work, "register_names.ys")
    includes = " ".join(f"-I{folder}" for folder in ["rtl"] + design.get("inc", []))
    with open(script, "w") as out:
        out.write(SCRIPT.format(top=top, includes=includes, files=" ".join(design["files"]),
                                box=box, rtlil=rtlil))

    environment = dict(os.environ, TMPDIR="/tmp")
    log = os.path.join(args.work, "register_names.log")
    with open(log, "w") as out:
        status = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                                stderr=out, env=environment).returncode
    if status != 0:
        sys.exit(f"yosys failed, see {log}")

    module = read_rtlil(rtlil, top)
    find, groups = equal_nets(module)

    names = {}
    for cell_type, output in module.registers:
        for bit in bits(module.wires, output):
            if bit[0] == "const":
                sys.exit(f"{cell_type} drives a constant")
            group = [other for other in groups[find(bit)] if other[0].startswith("\\")]
            if not group:
                sys.exit(f"{cell_type} on {output} has no public name")
            group.sort(key=lambda other: (other[0] in module.ports, bit_name(module.wires, other)))
            name = bit_name(module.wires, group[0])
            if name in names:
                sys.exit(f"two registers named {name}")
            names[name] = [bit_name(module.wires, other) for other in group[1:]]

    if not names:
        sys.exit("no register found")

    with open(args.out, "w") as out:
        out.write(f"# {top}: {len(names)} registers by the names of a flat Yosys read\n")
        for name in sorted(names):
            out.write(f"{name}\n")
    with open(args.aliases, "w") as out:
        out.write("register\tother_names\n")
        for name in sorted(names):
            out.write(name + "\t" + " ".join(names[name]) + "\n")
    print(f"register names: {len(names)} registers of {top}")


if __name__ == "__main__":
    main()
