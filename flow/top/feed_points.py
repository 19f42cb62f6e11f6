#!/usr/bin/env python3
# =============================================================================
# feed_points.py : supply feed points on the top's M9 straps
# =============================================================================

import argparse
import re
import sys

FEED_LAYER = "M9"
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def read_feed_pitch(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+feed_pitch\s+([\d.]+)\s*$", line)
            if match:
                return float(match.group(1))
    raise SystemExit(f"{path}: no feed_pitch")


def supply_straps(def_path, layer):
    """Vertical stripes of each special net on one layer: (x, y_low, y_high) in um."""
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"\bSPECIALNETS\s+\d+\s*;(.*?)END\s+SPECIALNETS", text, re.S)
    if not section:
        raise SystemExit(f"{def_path}: no SPECIALNETS section")
    straps = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for match in STRIPE.finditer(statement):
            name, _, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if name != layer or x0 != x1:
                continue
            low, high = sorted((int(y0), int(y1)))
            straps.setdefault(net, []).append((int(x0) / units, low / units, high / units))
    return straps


def feed_points(straps, pitch):
    """Each net's points form a square grid of the given pitch on its own straps."""
    points = {}
    for net, lines in sorted(straps.items()):
        origin = min(x for x, _, _ in lines) % pitch
        places = []
        for x, low, high in sorted(lines):
            y = origin
            while y <= high:
                if y >= low:
                    places.append((x, y))
                y += pitch
        points[net] = places
    return points


def main():
    parser = argparse.ArgumentParser(description="TOML [power] sources on the M9 straps of the top")
    parser.add_argument("--settings", required=True, help="flow/top/settings.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="placed top DEF")
    arguments = parser.parse_args()

    straps = supply_straps(arguments.def_file, FEED_LAYER)
    if not straps:
        raise SystemExit(f"{arguments.def_file}: no {FEED_LAYER} straps")
    points = feed_points(straps, read_feed_pitch(arguments.settings))
    print("[power]")
    for net, places in points.items():
        print(f"sources.{net} = [")
        for x, y in places:
            print(f'    ["{FEED_LAYER}", {x:.1f}, {y:.1f}],')
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
