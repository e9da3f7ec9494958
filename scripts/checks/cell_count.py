#!/usr/bin/env python3
"""Count the cells of a netlist by threshold voltage and the flops, and hold SLVT to its share."""

import argparse
import collections
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, required=True, help="largest SLVT share of the cells, in percent")
    args = parser.parse_args()

    flavours = collections.Counter()
    flops = collections.Counter()
    macros = 0
    with open(args.netlist) as netlist:
        for line in netlist:
            found = re.match(r"\s*(\w+?)_ASAP7_75t_(SL|L|R)\s", line)
            if found:
                flavours[FLAVOURS[found.group(2)]] += 1
                if found.group(1).startswith(("DFF", "SDF")):
                    flops[found.group(1)] += 1
            elif re.match(r"\s*fakeram\w*\s", line):
                macros += 1
    cells = sum(flavours.values())
    if not cells:
        sys.exit("cell_count: no kit cells in the netlist")
    print(f"cells {cells}, macros {macros}, flops {sum(flops.values())}")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"  {flavour:5} {flavours[flavour]:7} {100.0 * flavours[flavour] / cells:5.1f}%")
    for master, count in sorted(flops.items()):
        print(f"  {master:12} {count:7}")
    share = 100.0 * flavours["SLVT"] / cells
    if share > args.max_slvt:
        sys.exit(f"cell_count: SLVT is {share:.1f}% of the cells, above {args.max_slvt}%")


if __name__ == "__main__":
    main()
