#!/usr/bin/env python3
# =============================================================================
# new_eco.py : folder and sign-off configurations of a new ECO
# =============================================================================

import argparse
import hashlib
import os
import re
import sys

LEVELS = {"tile": "refit_tile", "top": "esker_trf"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def set_key(text, table, key, value):
    """Replace one key of a table, which must be there."""
    pattern = re.compile(r"(^\[" + re.escape(table) + r"\]\n(?:(?!^\[).*\n)*?)^(" + re.escape(key) + r"\s*=).*$",
                         re.M)
    if not pattern.search(text):
        sys.exit(f"new_eco: [{table}] has no key {key}")
    return pattern.sub(lambda match: match.group(1) + f'{match.group(2)} "{value}"', text, count=1)


def configuration(source, name, design, level, eco, build):
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"\A(#.*\n)+\n*", "", text)
    header = (f"# {'=' * 77}\n# {design}.toml : sign-off configuration of the ECO {eco}\n# {'=' * 77}\n\n")
    text = re.sub(r'^design\s*=.*$', f'design  = "{build}/designs/{design}.json"', text, count=1, flags=re.M)

    # The top of a tile ECO keeps its layout, of which the ECO writes its own
    # copy, since the start of [frozen] may not be the final layout itself.
    folder = f"{build}/{'tile' if design == 'refit_tile' else 'top'}"
    if design == LEVELS[level]:
        text = set_key(text, "files", "synth", f"{folder}/synth/{design}.v")
    text = set_key(text, "files", "def", f"{folder}/{design}.final.def")
    text = set_key(text, "files", "gds", f"{folder}/{design}.gds")
    if design == "esker_trf" and level == "tile":
        text = text.replace('"build/tile/refit_tile.', f'"{build}/tile/refit_tile.')
        text = re.sub(r'^(lib\s*=\s*\{[^\n]*' + re.escape(build) + r'/tile/refit_tile\.fast\.lib[^\n]*\}\n)',
                      lambda match: match.group(1) + f'report = "{build}/signoff/refit_tile/report.json"\n',
                      text, count=1, flags=re.M)
        if f"{build}/signoff/refit_tile/report.json" not in text:
            sys.exit("new_eco: the top's configuration has no tile macro to point at the ECO's views")

    if design == LEVELS[level]:
        start = f"build/{'tile' if design == 'refit_tile' else 'top'}/{design}.final.def"
        text += (f"\n# {'-' * 77}\n# Frozen layout\n# {'-' * 77}\n"
                 f"# The ECO changes metal and vias only: every cell of the frozen layout,\n"
                 f"# spare and fill cells too, stays where it is, and so do the pins and the\n"
                 f"# outline.\n"
                 f"[frozen]\n"
                 f'start = "{start}"\n'
                 f'keep  = ["base_layers", "pins", "outline"]\n')
        return header + text, [start]
    start = f"build/top/{design}.final.v"
    text += (f"\n# {'-' * 77}\n# Frozen netlist\n# {'-' * 77}\n"
             f"# The top of a tile ECO keeps the frozen layout as it is, which the\n"
             f"# sign-off refuses as the start of its own copy, so the top is held to\n"
             f"# the frozen netlist and ports.\n"
             f"[frozen]\n"
             f'start = "{start}"\n'
             f'keep  = ["ports", "netlist"]\n')
    return header + text, [f"build/top/{design}.final.def", start]


def main():
    parser = argparse.ArgumentParser(description="folder and sign-off configurations of a new ECO")
    parser.add_argument("--name", required=True)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    args = parser.parse_args()

    if not re.fullmatch(r"[a-z][a-z0-9_]*", args.name):
        sys.exit("new_eco: an ECO name is lower case, digits and underscores")
    folder = os.path.join("eco", args.name)
    if os.path.exists(folder):
        sys.exit(f"new_eco: {folder} exists")
    build = f"build/eco/{args.name}"

    # A tile ECO is judged at both levels, a top ECO at the top.
    designs = ["refit_tile", "esker_trf"] if args.level == "tile" else ["esker_trf"]
    written = {}
    starts = []
    for design in designs:
        text, files = configuration(f"signoff/{design}.toml", args.name, design, args.level, args.name, build)
        for start in files:
            if not os.path.exists(start):
                sys.exit(f"new_eco: {start} is missing; build the frozen design first")
        written[design] = text
        starts.extend(files)
    os.makedirs(folder)
    for design, text in written.items():
        with open(os.path.join(folder, f"{design}.toml"), "w") as out:
            out.write(text)
    with open(os.path.join(folder, "start.sha256"), "w") as out:
        for start in starts:
            out.write(f"{sha256(start)}  {start}\n")
    print(f"new_eco: wrote {folder} with {', '.join(f'{design}.toml' for design in written)} and start.sha256;"
          f" add the RTL patch as {folder}/rtl.patch")


if __name__ == "__main__":
    main()
