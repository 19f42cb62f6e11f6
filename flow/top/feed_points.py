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


def read_setting(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"\s*set\s+{name}\s+([\d.]+)\s*$", line)
            if match:
                return float(match.group(1))
    raise SystemExit(f"{path}: no {name}")


def supply_straps(def_path, layer):
    """Vertical stripes of each special net on one layer: (x, y_low, y_high, width) in um."""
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
            name, width, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if name != layer or x0 != x1:
                continue
            low, high = sorted((int(y0), int(y1)))
            straps.setdefault(net, []).append((int(x0) / units, low / units, high / units,
                                               int(width) / units))
    return straps


def feed_points(straps, pitch, bump):
    """Each net's bumps form a square grid of the given pitch on its own straps.

    A bump feeds the straps of its net over the whole of its pad, so it
    stands as points one strap width apart wherever the pad covers a strap.
    """
    points = {}
    half = bump / 2
    for net, lines in sorted(straps.items()):
        origin = min(x for x, _, _, _ in lines) % pitch
        top = max(high for _, _, high, _ in lines)
        right = max(x for x, _, _, _ in lines)
        places = []
        centre_x = origin
        while centre_x <= right:
            centre_y = origin
            while centre_y <= top:
                for x, low, high, width in sorted(lines):
                    if abs(x - centre_x) > half - width / 2:
                        continue
                    y = max(centre_y - half, low) + width / 2
                    while y <= min(centre_y + half, high) - width / 2 + 1e-6:
                        places.append((x, y))
                        y += width
                centre_y += pitch
            centre_x += pitch
        points[net] = places
    return points


def main():
    parser = argparse.ArgumentParser(description="TOML [power] sources on the M9 straps of the top")
    parser.add_argument("--settings", required=True, help="flow/top/settings.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="placed top DEF")
    arguments = parser.parse_args()

    # Bumps sit on the wide straps only; the narrow ones between them only
    # spread the current.
    width = read_setting(arguments.settings, "feed_strap_width")
    straps = {net: [line for line in lines if abs(line[3] - width) < 1e-3]
              for net, lines in supply_straps(arguments.def_file, FEED_LAYER).items()}
    if not any(straps.values()):
        raise SystemExit(f"{arguments.def_file}: no {FEED_LAYER} straps {width} um wide")
    points = feed_points(straps, read_setting(arguments.settings, "feed_pitch"),
                         read_setting(arguments.settings, "bump_size"))
    print("[power]")
    for net, places in points.items():
        print(f"sources.{net} = [")
        for x, y in places:
            print(f'    ["{FEED_LAYER}", {x:.3f}, {y:.3f}],')
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
