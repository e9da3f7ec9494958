#!/usr/bin/env python3
"""Draw the placement of a DEF with its cells coloured by top-level unit, the memories named, and the
keep-out and fence regions outlined. Runs in a Python that has the klayout module ($PYTHON_EXE)."""

import argparse
import collections
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# legend order; each unit of the block maps to one entry
UNITS = [
    ("u_rx_*_a", "#1f77b4", ["u_rx_capture_a", "u_rx_frame_a", "u_rx_fifo_a"]),
    ("u_rx_*_b", "#17becf", ["u_rx_capture_b", "u_rx_frame_b", "u_rx_fifo_b"]),
    ("u_hdr_decode_*", "#2ca02c", ["u_hdr_decode_a", "u_hdr_decode_b"]),
    ("u_group_filter", "#bcbd22", ["u_group_filter"]),
    ("u_session_table", "#8c564b", ["u_session_table"]),
    ("u_mcast_reparser", "#ff7f0e", ["u_mcast_reparser"]),
    ("u_tcp_reassembly", "#d62728", ["u_tcp_reassembly"]),
    ("u_replay_reparser", "#e377c2", ["u_replay_reparser"]),
    ("u_merge_window", "#9467bd", ["u_merge_window"]),
    ("u_out_stage", "#7f7f00", ["u_out_stage"]),
    ("u_host_if", "#00a080", ["u_host_if"]),
    ("clocks and resets", "#000000", ["u_clock_mux_*", "u_reset_sync_*", "clkbuf*", "memory_clock_buffer*"]),
    ("top level and scan", "#a0a0a0", []),
]
OTHER = len(UNITS) - 1
NOT_DRAWN = re.compile(r"^(FILLER|TAP|PHY_EDGE_ROW|DECAP)")
# scan and clock pins would pull every buffer of those trees into whichever unit comes first
SKIPPED_PINS = {"SI", "SE", "CLK"}


def read_lef(paths):
    sizes, outputs = {}, collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] in ("OUTPUT", "INOUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, outputs


def statements(lines):
    """Yield the words of each DEF statement from '-' to ';', leaving out routing and properties."""
    words, keep = [], True
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        if stripped.startswith("- "):
            words, keep = [], True
        if keep:
            head = stripped.split("+", 1)
            words += head[0].split()
            if len(head) > 1:
                keep = False
                words.append("+" + head[1])
        if stripped.endswith(";"):
            yield words
            words, keep = [], True


def read_def(path):
    design = {"components": {}, "nets": [], "regions": [], "blockages": [], "die": None, "units": 1000}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "COMPONENTS":
                for statement in statements(lines):
                    name, master = statement[1].replace("\\", ""), statement[2]
                    place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", " ".join(statement))
                    if place:
                        design["components"][name] = (master, int(place.group(2)), int(place.group(3)),
                                                      place.group(4))
            elif words[0] == "NETS":
                for statement in statements(lines):
                    text = " ".join(word for word in statement if not word.startswith("+"))
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                    design["nets"].append([(inst.replace("\\", ""), pin) for inst, pin in pins if inst != "PIN"])
            elif words[0] == "REGIONS":
                for statement in statements(lines):
                    box = [int(word) for word in statement[2:] if re.fullmatch(r"-?\d+", word)][:4]
                    design["regions"].append((statement[1], box))
            elif words[0] == "BLOCKAGES":
                for statement in statements(lines):
                    text = " ".join(statement)
                    if "PLACEMENT" in text:
                        for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                            design["blockages"].append([int(value) for value in box])
    return design


def unit_of(name):
    top = name.split(".", 1)[0] if name.startswith("u_") else name
    for index, (_, _, patterns) in enumerate(UNITS):
        for pattern in patterns:
            if top == pattern or (pattern.endswith("*") and top.startswith(pattern[:-1])):
                return index
    if name.startswith("u_"):
        return OTHER
    return None


def assign_units(design, outputs):
    """Named registers and macros keep their unit. Every other cell takes the unit of the nearest cell that
    it drives, and failing that of the nearest cell that drives it."""
    units = {}
    for name in design["components"]:
        unit = unit_of(name)
        if unit is not None:
            units[name] = unit
    drivers, loads = {}, collections.defaultdict(list)
    for pins in design["nets"]:
        source = [inst for inst, pin in pins
                  if inst in design["components"] and pin in outputs.get(design["components"][inst][0], ())]
        sinks = [inst for inst, pin in pins if pin not in SKIPPED_PINS and inst not in source]
        for sink in sinks:
            for driver in source:
                loads[driver].append(sink)
                drivers.setdefault(sink, []).append(driver)

    for neighbours in (drivers, loads):
        frontier = list(units)
        while frontier:
            following = []
            for name in frontier:
                for other in neighbours.get(name, ()):
                    if other not in units and not NOT_DRAWN.match(other):
                        units[other] = units[name]
                        following.append(other)
            frontier = following
    return units


def label(text, height, x, y, vertical=False):
    text = db.DText(text, db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(x, y)))
    text.size = height
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes, outputs = read_lef(args.lef)
    design = read_def(args.def_file)
    if not design["components"] or design["die"] is None:
        sys.exit(f"placement picture: no die or no components in {args.def_file}")
    units = assign_units(design, outputs)
    scale = 1.0 / design["units"]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    macro_layer, outline_layer, keepout_layer, region_layer, label_layer = (layout.layer(100 + i, 0) for i in range(5))

    # cells
    counts = collections.Counter()
    macros = []
    missing = set()
    for name, (master, x, y, orient) in design["components"].items():
        if NOT_DRAWN.match(name):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x * scale, y * scale, x * scale + width, y * scale + height)
        if width > 5 and height > 5:
            macros.append((name, box))
            top.shapes(macro_layer).insert(box)
            continue
        unit = units.get(name, OTHER)
        counts[unit] += 1
        top.shapes(layers[unit]).insert(box)
    if missing:
        sys.exit(f"placement picture: no LEF size for {', '.join(sorted(missing))}")
    unlisted = sorted({name.split(".", 1)[0] for name in design["components"]
                       if name.startswith("u_") and unit_of(name) == OTHER})
    if unlisted:
        print(f"placement picture: units without a colour of their own, drawn grey: {', '.join(unlisted)}")

    # die, keep-out and fences
    die = db.DBox(*[value * scale for value in design["die"]])
    top.shapes(outline_layer).insert(db.DPath([die.p1, db.DPoint(die.left, die.top), die.p2,
                                               db.DPoint(die.right, die.bottom), die.p1], 0.4))
    size = 3.0
    for box in design["blockages"]:
        area = db.DBox(*[value * scale for value in box])
        top.shapes(keepout_layer).insert(area)
        top.shapes(label_layer).insert(label("keep-out", size, area.left + 1.0, area.center().y - size / 2))
    for name, box in design["regions"]:
        area = db.DBox(*[value * scale for value in box])
        top.shapes(region_layer).insert(area)
        # each fence is named on its side away from the die centre, clear of the keep-out between them
        above = area.center().y > die.center().y
        top.shapes(label_layer).insert(label(name, size, area.left, area.top + 0.8 if above else area.bottom - size - 0.8))

    # memories, named along their long side
    for name, box in macros:
        short = name.split(".")[-2] if name.endswith(".u_macro") else name
        if box.height() > box.width():
            top.shapes(label_layer).insert(label(short, size, box.center().x + size / 2, box.bottom + 1.5, True))
        else:
            top.shapes(label_layer).insert(label(short, size, box.left + 1.5, box.center().y - size / 2))

    # legend under the die
    row_height = 4.0
    columns = 4
    column_width = die.width() / columns
    for index, (text, _, _) in enumerate(UNITS):
        x = die.left + (index % columns) * column_width
        y = die.bottom - 6.0 - (index // columns) * row_height * 1.6
        top.shapes(layers[index]).insert(db.DBox(x, y, x + row_height, y + row_height))
        entry = f"{text} ({counts[index]})"
        top.shapes(label_layer).insert(label(entry, row_height * 0.75, x + row_height * 1.5, y + 0.4))
    legend_rows = (len(UNITS) + columns - 1) // columns
    bottom = die.bottom - 6.0 - (legend_rows - 1) * row_height * 1.6 - 2.0
    view_box = db.DBox(die.left - 2.0, bottom, die.right + 2.0, die.top + 2.0)

    # drawing, from GDS since OASIS keeps no text size, with a stick font that scales with the size
    with tempfile.TemporaryDirectory() as folder:
        stream = str(Path(folder) / "placement.gds")
        layout.write(stream)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.load_layout(stream, False)
        view.clear_layers()

        def add(layer, color, frame=None, pattern=0, width=0):
            node = lay.LayerPropertiesNode()
            node.source = f"{layer}/0@1"
            node.fill_color = int(color[1:], 16)
            node.frame_color = int((frame or color)[1:], 16)
            node.dither_pattern = pattern
            node.width = width
            view.insert_layer(view.end_layers(), node)

        # later layers are drawn over earlier ones
        for index, (_, color, _) in enumerate(UNITS):
            add(index + 1, color)
        add(100, "#e8e8e8", frame="#404040", width=1)
        add(102, "#ff4040", frame="#c00000", pattern=9, width=2)
        add(103, "#ffffff", frame="#c00000", pattern=1, width=2)
        add(101, "#000000")
        add(104, "#000000", width=2)
        view.max_hier()
        height = int(args.width * view_box.height() / view_box.width())
        view.save_image_with_options(args.png, args.width, height, 0, 0, 0, view_box, False)
    print(f"placement picture: {args.png}, {args.width} x {height} px, "
          f"{sum(counts.values())} cells in {len([c for c in counts if counts[c]])} groups, {len(macros)} memories, "
          f"{len(design['regions'])} regions, {len(design['blockages'])} keep-out areas")


if __name__ == "__main__":
    main()
