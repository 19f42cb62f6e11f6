#!/usr/bin/env python3
# =============================================================================
# cell_kinds.py : placed cells of a DEF counted by origin
# =============================================================================

import argparse
import re
import sys
from collections import Counter

# First match wins; names follow the repair and tree commands' prefixes.
KINDS = [
    ("physical", r"^(FILLER|TAP_|PHY_|DECAP)"),
    ("hold", r"^hold\d"),
    ("setup repair", r"^(rebuffer|split|clone|gate_clone)\d"),
    ("slew and load repair", r"^(load_slew|max_length|max_cap|wire\d)"),
    ("port buffers", r"^(input|output|input_port|output_port)\d*"),
    ("clock", r"^(clk|clkbuf|bypass_delay|ctrl_clk_|cts)"),
    ("blocks and SRAMs", r"^u_(tile|bank|mtab)_\d+(\.u_ram)?$"),
    ("spare ties", r"^spare_\d+_tie(lo|hi)_\d+$"),
    ("spares", r"^spare_\d+_"),
    ("synthesized", r"."),
]


def count(def_path):
    counts = Counter()
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            for kind, pattern in KINDS:
                if re.match(pattern, name):
                    counts[kind] += 1
                    break
    return counts


def spare_kinds(def_path):
    """Spare cells of a DEF by kind, from their names spare_NN_KIND_K."""
    counts = Counter()
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*-\s+spare_\d+_([a-z]+[0-9]*)_\d+\s", line)
            if match and not match.group(1).startswith("tie"):
                counts[match.group(1)] += 1
            elif line.startswith("END COMPONENTS"):
                break
    return counts


def main():
    parser = argparse.ArgumentParser(description="count a DEF's components by origin")
    parser.add_argument("defs", nargs="+", help="DEF files, one column each")
    arguments = parser.parse_args()

    tables = [count(path) for path in arguments.defs]
    if not any(tables):
        print("no components found", file=sys.stderr)
        return 1
    for kind, _ in KINDS:
        print(f"{kind:24s}" + "".join(f"{table[kind]:>10,d}" for table in tables))
    own = [sum(value for key, value in table.items() if key != "physical") for table in tables]
    print(f"{'cells without fill':24s}" + "".join(f"{value:>10,d}" for value in own))
    return 0


if __name__ == "__main__":
    sys.exit(main())
