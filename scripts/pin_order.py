#!/usr/bin/env python3
"""Pin order of a placed design, edge by edge, from the PINS section of its DEF."""

import argparse
import csv
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             text).groups()]
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        sys.exit(f"pin_order: {path} has no PINS section")
    pins = []
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not (direction and layer and place):
            sys.exit(f"pin_order: pin {name.group(1)} has no direction, layer or place")
        x, y = int(place.group(1)), int(place.group(2))
        pins.append((name.group(1).replace("\\", ""), direction.group(1).lower(), layer.group(1), x, y))
    return units, die, pins


def side(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    if not pins:
        sys.exit(f"pin_order: {args.def_file} has no signal pins")

    # west and east from south to north, north and south from west to east
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows = []
    for name, direction, layer, x, y in pins:
        edge = side(x, y, die)
        along = y if edge in ("west", "east") else x
        rows.append((order[edge], along, edge, name, direction, layer, x / units, y / units))
    rows.sort()

    writer = csv.writer(sys.stdout)
    writer.writerow(["position", "side", "pin", "direction", "layer", "x_um", "y_um"])
    counts = {}
    for _, _, edge, name, direction, layer, x, y in rows:
        counts[edge] = counts.get(edge, 0) + 1
        writer.writerow([counts[edge], edge, name, direction, layer, f"{x:.3f}", f"{y:.3f}"])


if __name__ == "__main__":
    main()
