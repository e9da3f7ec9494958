#!/usr/bin/env python3
"""Count the cells of a netlist or DEF by threshold voltage and the flops, and hold SLVT to its share."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from netlist import read_lef_masters  # noqa: E402
from floorplan_check import UTILIZATION_GROWTH, Def, core_of  # noqa: E402

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"(\w+?)_ASAP7_75t_(SL|L|R)$")
# fill and decap cells only fill rows, so they count neither as cells nor in the utilization
FILL = ("FILLER", "DECAP")
PHYSICAL = FILL + ("TAPCELL",)


def netlist_masters(path):
    masters = []
    with open(path) as netlist:
        for line in netlist:
            found = re.match(r"\s*(\w+)\s", line)
            if found and (KIT_CELL.match(found.group(1)) or found.group(1).startswith("fakeram")):
                masters.append(found.group(1))
    return masters


def def_components(text):
    section = Def._section(text, "COMPONENTS")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a netlist, or a DEF (*.def)")
    parser.add_argument("--max-slvt", type=float, required=True, help="largest SLVT share of the cells, in percent")
    parser.add_argument("--lef", nargs="+", help="with a DEF: cell and macro LEF, for the utilization")
    parser.add_argument("--utilization", type=float, help="with a DEF: the starting utilization, as a fraction")
    args = parser.parse_args()

    failures = []
    utilization = None
    try:
        if args.design.endswith(".def"):
            text = Path(args.design).read_text()
            masters = def_components(text)
        else:
            masters = netlist_masters(args.design)
    except OSError as error:
        print(f"cells: cannot read {args.design} ({error.strerror}) FAIL")
        sys.exit(1)

    flavours = collections.Counter()
    flops = collections.Counter()
    macros = 0
    for master in masters:
        found = KIT_CELL.match(master)
        if found and not found.group(1).startswith(PHYSICAL):
            flavours[FLAVOURS[found.group(2)]] += 1
            if found.group(1).startswith(("DFF", "SDF")):
                flops[found.group(1)] += 1
        elif master.startswith("fakeram"):
            macros += 1
    cells = sum(flavours.values())
    if not cells:
        print(f"cells: no kit cells in {args.design} FAIL")
        sys.exit(1)
    print(f"cells {cells}, macros {macros}, flops {sum(flops.values())}")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"  {flavour:5} {flavours[flavour]:7} {100.0 * flavours[flavour] / cells:5.1f}%")
    for master, count in sorted(flops.items()):
        print(f"  {master:12} {count:7}")
    share = 100.0 * flavours["SLVT"] / cells
    if share > args.max_slvt:
        failures.append(f"SLVT is {share:.1f}% of the cells, above {args.max_slvt}%")

    # utilization of the rows by cells, taps and macros, against the floorplan's start
    if args.utilization is not None:
        if not args.design.endswith(".def") or not args.lef:
            print("cells: the utilization needs a DEF and its LEF FAIL")
            sys.exit(1)
        sizes = read_lef_masters(args.lef)
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        core = core_of(text, units)
        unknown = sorted({master for master in masters if master not in sizes})
        if core is None or unknown:
            print(f"cells: {'the DEF has no rows' if core is None else 'no LEF for ' + unknown[0]} FAIL")
            sys.exit(1)
        area = sum(sizes[master]["width"] * sizes[master]["height"] for master in masters
                   if not master.startswith(FILL))
        utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
        print(f"utilization {100 * utilization:.1f}% of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
        if not args.utilization - 0.02 <= utilization <= args.utilization + UTILIZATION_GROWTH:
            failures.append(f"utilization is {100 * utilization:.1f}%, the floorplan starts at"
                            f" {100 * args.utilization:.0f}% and allows {100 * args.utilization - 2:.0f}% to"
                            f" {100 * (args.utilization + UTILIZATION_GROWTH):.0f}%")

    for failure in failures:
        print(f"FAIL: {failure}")
    figures = f"SLVT {share:.1f}% of {cells} cells (at most {args.max_slvt:g}%)"
    if utilization is not None:
        figures += f", utilization {100 * utilization:.1f}% (start {100 * args.utilization:.0f}%)"
    print(f"cells: {figures}, {args.design} {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
