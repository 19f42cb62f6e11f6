#!/usr/bin/env python3
# =============================================================================
# register_cones.py : differing register pairs against unpaired registers
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

from register_names import GATE_BOX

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
techmap
opt_clean
write_json {json}
"""

REGISTER = re.compile(r"^\$_(DFF|SDFF|DFFE|SDFFE|DFFSR|DFFSRE|ALDFF|DLATCH)\w*_$")
POINT = re.compile(r"^(only in the RTL|only in the final netlist|unmatched registers|undecided registers):? (\S+)")


# -----------------------------------------------------------------------------
# Flat gate-level read
# -----------------------------------------------------------------------------
def read_design(design_path, work):
    design = json.load(open(design_path))
    top = design["top"]
    os.makedirs(work, exist_ok=True)
    box = os.path.join(work, "gate_box.v")
    with open(box, "w") as out:
        out.write(GATE_BOX.format(cell="ICGx1_ASAP7_75t_R"))
    netlist = os.path.join(work, f"{top}.gates.json")
    script = os.path.join(work, "register_cones.ys")
    includes = " ".join(f"-I{folder}" for folder in ["rtl"] + design.get("inc", []))
    with open(script, "w") as out:
        out.write(SCRIPT.format(top=top, includes=includes, files=" ".join(design["files"]),
                                box=box, json=netlist))
    log = os.path.join(work, "register_cones.log")
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as out:
        status = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                                stderr=out, env=environment).returncode
    if status != 0:
        sys.exit(f"yosys failed, see {log}")
    return json.load(open(netlist))["modules"][top]


def bit_names(module):
    """Every public name of each net bit."""
    names = defaultdict(list)
    for wire, net in module["netnames"].items():
        if wire.startswith("$") or net.get("hide_name"):
            continue
        width, offset, upto = len(net["bits"]), net.get("offset", 0), net.get("upto", 0)
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            index = offset + (width - 1 - position if upto else position)
            names[bit].append(wire if width == 1 and offset == 0 else f"{wire}[{index}]")
    return names


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="which differing register pairs read an unpaired register")
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--points", required=True, help="points.txt of the sign-off RTL comparison")
    parser.add_argument("--work", required=True, help="folder for the Yosys files")
    parser.add_argument("--out", required=True, help="table of the differing pairs")
    args = parser.parse_args()

    module = read_design(args.design, args.work)
    names = bit_names(module)

    registers = {}
    for cell in module["cells"].values():
        if REGISTER.match(cell["type"]):
            registers[cell["connections"]["Q"][0]] = cell
    register_of = {}
    for bit in registers:
        for name in names.get(bit, []):
            register_of[name] = bit

    unpaired, differing, undecided = set(), [], []
    for line in open(args.points):
        match = POINT.match(line)
        if not match:
            continue
        kind, name = match.groups()
        if kind == "only in the final netlist":
            continue
        if name not in register_of:
            sys.exit(f"{name} of {args.points} is no register of the RTL")
        if kind == "only in the RTL":
            unpaired.add(register_of[name])
        elif kind == "unmatched registers":
            differing.append(name)
        else:
            undecided.append(name)

    # Nets that an unpaired register reaches through logic, and which of
    # those registers reach each net. Clock gates count as logic, so that a
    # register behind a gate also reads the gate's enable.
    readers = defaultdict(list)
    for cell in module["cells"].values():
        if REGISTER.match(cell["type"]):
            continue
        inputs = [bit for port, bits in cell["connections"].items()
                  if cell.get("port_directions", {}).get(port) == "input" for bit in bits]
        outputs = [bit for port, bits in cell["connections"].items()
                   if cell.get("port_directions", {}).get(port) == "output" for bit in bits]
        for bit in inputs:
            readers[bit].extend(outputs)

    source = {}
    stack = []
    for start in sorted(unpaired):
        source[start] = start
        stack.append(start)
    while stack:
        bit = stack.pop()
        for output in readers.get(bit, []):
            if output not in source and output not in registers:
                source[output] = source[bit]
                stack.append(output)

    def read_source(name):
        cell = registers[register_of[name]]
        for port, bits in sorted(cell["connections"].items()):
            for bit in bits:
                if port != "Q" and bit in source:
                    return source[bit]
        return None

    real = []
    with open(args.out, "w") as out:
        out.write("register\tpoint\treads_unpaired\n")
        for kind, listed in (("differing", differing), ("undecided", undecided)):
            for name in listed:
                found = read_source(name)
                example = min(names[found]) if found is not None else "-"
                out.write(f"{name}\t{kind}\t{example}\n")
                if found is None:
                    real.append((kind, name))

    print(f"register cones: {len(unpaired)} unpaired, {len(differing)} differing, {len(undecided)} undecided")
    print(f"differing pairs that read no unpaired register: "
          f"{sum(1 for kind, _ in real if kind == 'differing')}")
    print(f"undecided points that read no unpaired register: "
          f"{sum(1 for kind, _ in real if kind == 'undecided')}")
    for kind, name in real:
        print(f"  {kind}: {name}")


if __name__ == "__main__":
    main()
