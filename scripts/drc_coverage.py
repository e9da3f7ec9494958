#!/usr/bin/env python3
"""List the DRC windows that sign-off runs drew, and their union over the die.

Each run folder holds one GDS clip for each window it drew (drc/window*.gds), which is placed on the die's
grid of 10 um windows by the centre of its shapes. Runs in a Python that has the klayout module ($PYTHON_EXE)."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0


def windows_of(run):
    """A clip keeps the supply straps and rails at their whole length, so it is placed by the layers that
    fit a window with its margin both ways (the vias and the cells in it)."""
    die = None
    places = []
    clips = sorted(run.glob("drc/window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    for clip in clips:
        layout = db.Layout()
        layout.read(str(clip))
        top = layout.top_cell()
        outline = top.dbbox()
        die = die or outline
        boxes = [top.dbbox_per_layer(layer) for layer in layout.layer_indexes()]
        boxes = [box for box in boxes if not box.empty() and box != outline]
        inside = db.DBox()
        for box in boxes:
            if box.width() < 1.25 * WINDOW_UM and box.height() < 1.25 * WINDOW_UM:
                inside += box
        if inside.empty():
            sys.exit(f"drc coverage: {clip} holds no shapes that place it")
        places.append(inside.center())
    return die, places


def logic_windows(path, die, columns, rows):
    """Windows that hold the origin of a placed cell other than fill, taps and row ends."""
    cells = set()
    units = 1000.0
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                break
        for line in lines:
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) \S+ .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and not re.match(r"(FILLER|TAP|PHY_EDGE)", match.group(1)):
                x, y = int(match.group(2)) / units, int(match.group(3)) / units
                cells.add((int((y - die.bottom) // (die.height() / rows)), int((x - die.left) // (die.width() / columns))))
    return cells


def net_segments(path, nets, required=True):
    """Wire segments and vias of the named nets, from the routing of the DEF, as (net, layer, x1, y1, x2, y2, via)."""
    units = 1000.0
    segments = set()
    found = set()

    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS"):
                break
        net = None
        for line in lines:
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1].replace("\\", "")
                net = name if name in nets else None
                if net:
                    found.add(net)
                continue
            if net is None:
                continue
            layer = re.search(r"\b(?:ROUTED|NEW|FIXED)\s+(\S+)", line)
            if not layer:
                continue
            via = re.search(r"\)\s*([A-Za-z]\S*)\s*;?\s*$", line)
            previous = None
            for match in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line):
                x = previous[0] if match.group(1) == "*" else int(match.group(1)) / units
                y = previous[1] if match.group(2) == "*" else int(match.group(2)) / units
                start = previous or (x, y)
                segments.add((net, layer.group(1), *start, x, y, via.group(1) if via else ""))
                previous = (x, y)
    missing = set(nets) - found
    if missing and required:
        sys.exit(f"drc coverage: {len(missing)} nets are not in {path}, first {sorted(missing)[0]}")
    return segments


def segment_windows(segments, die, columns, rows):
    windows = {}
    pitch_x, pitch_y = die.width() / columns, die.height() / rows
    for net, _, x1, y1, x2, y2, _ in segments:
        for row in range(int((min(y1, y2) - die.bottom) // pitch_y), int((max(y1, y2) - die.bottom) // pitch_y) + 1):
            for column in range(int((min(x1, x2) - die.left) // pitch_x), int((max(x1, x2) - die.left) // pitch_x) + 1):
                if 0 <= row < rows and 0 <= column < columns:
                    windows.setdefault((row, column), set()).add(net)
    return windows


def report_of(run):
    path = run / "report.json"
    if not path.exists():
        sys.exit(f"drc coverage: no report.json in {run}")
    report = json.load(open(path))
    check = report.get("checks", {}).get("drc")
    if not check:
        sys.exit(f"drc coverage: {path} has no drc check")
    drawn = None
    for note in check.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            drawn = (int(match.group(1)), int(match.group(2)))
    figures = {name: value.get("value") for name, value in check.get("figures", {}).items()}
    layout = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith((".def", ".odb"))}
    return check.get("status"), drawn, figures, layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders with a drc check")
    parser.add_argument("--map", action="store_true", help="print the die's windows, north up")
    parser.add_argument("--def", dest="def_file", help="also count the windows that hold cells of this DEF")
    parser.add_argument("--nets", help="a file of net names: name the windows that hold their wires, drawn or not")
    parser.add_argument("--nets-def", help="the DEF whose routing places the nets of --nets")
    parser.add_argument("--start-def", help="count only the wires of --nets that differ from this DEF's")
    parser.add_argument("--list", action="store_true",
                        help="print each run's windows as row * columns + column, from the south-west corner")
    args = parser.parse_args()

    union = set()
    columns = rows = None
    failed = False
    drawn_by = {}
    layouts = {}
    print("run,status,windows,new,union,drc_violations,drc_stock_markers")
    for name in args.runs:
        run = Path(name)
        status, drawn, figures, layout = report_of(run)
        layouts[name] = layout
        die, places = windows_of(run)
        if die is None:
            sys.exit(f"drc coverage: no window clips in {run}/drc")
        columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
        rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
        pitch_x, pitch_y = die.width() / columns, die.height() / rows
        cells = {(int((place.y - die.bottom) // pitch_y), int((place.x - die.left) // pitch_x)) for place in places}
        if drawn is None or drawn != (len(cells), columns * rows) or len(cells) != len(places):
            print(f"drc coverage: {run} reports {drawn} windows, the clips give {len(places)} in "
                  f"{len(cells)} places of {columns * rows}")
            failed = True
        drawn_by[name] = cells
        new = cells - union
        union |= cells
        print(f"{run},{status},{len(cells)},{len(new)},{len(union)},{figures.get('drc_violations')},"
              f"{figures.get('drc_stock_markers')}")
        if status != "pass":
            failed = True

    # A whole run also lists the layout that a frozen check starts from, which a run of the drc check alone
    # doesn't read: the runs must share a layout file, and agree on every file that they name alike.
    common = set.intersection(*(set(layout) for layout in layouts.values()))
    if not common:
        print("drc coverage: the runs name no layout file in common: "
              + ", ".join(f"{name} {' '.join(sorted(layout))}" for name, layout in layouts.items()))
        failed = True
    for path in sorted(set().union(*layouts.values())):
        digests = {layout[path] for layout in layouts.values() if path in layout}
        if len(digests) > 1:
            print(f"drc coverage: the runs name different contents of {path}: "
                  + ", ".join(f"{name} {layout[path][:12]}" for name, layout in layouts.items() if path in layout))
            failed = True

    total = columns * rows
    print(f"union: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)")
    if args.def_file:
        logic = logic_windows(args.def_file, die, columns, rows)
        print(f"windows with cells: {len(logic)}, of which drawn {len(logic & union)} "
              f"({100.0 * len(logic & union) / len(logic):.1f}%)")
    if args.nets:
        if not args.nets_def:
            sys.exit("drc coverage: --nets needs --nets-def")
        nets = [line.strip() for line in open(args.nets) if line.strip()]
        segments = net_segments(args.nets_def, set(nets))
        if args.start_def:
            before = net_segments(args.start_def, set(nets), required=False)
            segments = segments ^ before
        windows = segment_windows(segments, die, columns, rows)
        undrawn = sorted(set(windows) - union)
        print(f"windows with the nets' wires: {len(windows)}, drawn {len(set(windows) & union)}, "
              f"not drawn {len(undrawn)}")
        for row, column in sorted(windows):
            state = "drawn" if (row, column) in union else "not drawn"
            print(f"window {row * columns + column} (row {row}, column {column}): {state}, "
                  f"{len(windows[(row, column)])} nets")
    if args.list:
        for name, cells in drawn_by.items():
            print(f"{name}: " + " ".join(str(row * columns + column) for row, column in sorted(cells)))
    if args.map:
        for row in reversed(range(rows)):
            print("".join("#" if (row, column) in union else "." for column in range(columns)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
