#!/usr/bin/env python3
"""Hold a placed moraine_mrg to its floorplan and scan rules, read from the DEF and the flow's settings."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from netlist import read_lef_masters  # noqa: E402

KEEPOUT_SIZE = 25.0
KEEPOUT_INSET = 20.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SIDES = [
    (r"rxa_lane\[\d+\]|rxclk_a|rxb_lane\[\d+\]|rxclk_b", "west"),
    (r"host_(in|out)_\w+(\[\d+\])?", "north"),
    (r"out_\w+(\[\d+\])?", "east"),
    (r"core_clk|scan_clk|\w+_rst_n|scan_mode|scan_en|scan_(in|out)\[\d+\]", "south"),
]
MANUFACTURING_GRID = 0.001
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
UTILIZATION_TARGET = 0.52
UTILIZATION_GROWTH = 0.08


class Def:
    """The parts of a DEF that the rules need."""

    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.obstructions = []
        self.nets = {}
        self.special_layers = set()
        self.wire_layers = set()
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in box.groups())
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._blockages(self._section(text, "BLOCKAGES"))
        self._nets(self._section(text, "NETS"))
        for statement in self._section(text, "SPECIALNETS").split(";"):
            self.special_layers.update(re.findall(r"(?:NEW|ROUTED|FIXED|COVER|SHIELD)\s+(M\d+)", statement))

    @staticmethod
    def _section(text, name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    def _components(self, text):
        for statement in text.split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not found:
                continue
            name, master, rest = found.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            component = {"master": master, "status": None}
            if place:
                component.update(status=place.group(1), x=int(place.group(2)), y=int(place.group(3)),
                                 orient=place.group(4))
            self.components[name.replace("\\", "")] = component

    def _pins(self, text):
        for statement in text.split(";"):
            found = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
            if not found:
                continue
            layer = re.search(r"LAYER\s+(\S+)", statement)
            place = re.search(r"(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if layer and place:
                self.pins[found.group(1).replace("\\", "")] = {
                    "layer": layer.group(1), "x": int(place.group(2)) / self.units, "y": int(place.group(3)) / self.units}

    def _blockages(self, text):
        for statement in text.split(";"):
            box = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if not box:
                continue
            rect = tuple(int(value) / self.units for value in box.groups())
            layer = re.search(r"-\s*LAYER\s+(\S+)", statement)
            if layer:
                self.obstructions.append((layer.group(1), rect))
            elif re.search(r"-\s*PLACEMENT", statement):
                self.blockages.append((bool(re.search(r"SOFT|PARTIAL", statement)), rect))

    def _nets(self, text):
        for statement in text.split(";"):
            found = re.search(r"-\s+(\S+)", statement)
            if not found:
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            self.nets[found.group(1).replace("\\", "")] = [(owner.replace("\\", ""), pin) for owner, pin in pins]
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))


def core_of(text, units):
    """The box of the DEF's rows in um, or None where it has none."""
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]
    if not rows:
        return None
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + ROW_HEIGHT)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer, tolerance=1e-6):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance
            and inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--core", nargs=4, type=float, help="core box in um; else the row area of the DEF")
    parser.add_argument("--utilization", type=float, required=True, help="the flow's target utilization")
    parser.add_argument("--chain-count", type=int, required=True)
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--max-routing-layer", required=True)
    args = parser.parse_args()

    failures = []
    masters = read_lef_masters(args.lef)
    design = Def(args.def_file)
    units = design.units
    die = design.die
    middle_y = (die[1] + die[3]) / 2.0
    rows_core = core_of(Path(args.def_file).read_text(), units)
    if rows_core is None:
        failures.append("the DEF has no rows")
        core = die
    elif args.core:
        core = tuple(args.core)
    else:
        core = rows_core

    def box_of(component):
        master = masters.get(component["master"])
        if master is None or component["status"] is None:
            return None
        x, y = component["x"] / units, component["y"] / units
        width, height = master["width"], master["height"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    # settings
    if abs(args.utilization - UTILIZATION_TARGET) > 1e-6:
        failures.append(f"the flow's utilization is {args.utilization}, the floorplan rule is {UTILIZATION_TARGET}")
    if args.max_routing_layer != ROUTING_LAYERS[-1]:
        failures.append(f"the flow routes up to {args.max_routing_layer}, signals may use M1 to M7 only")

    # utilization of the core: cells, taps and macros
    area = 0.0
    macros = {}
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None:
            failures.append(f"component {name} has an unknown master {component['master']}")
            continue
        if component["status"] is None:
            failures.append(f"component {name} is not placed")
            continue
        area += master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macros[name] = component
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    if not UTILIZATION_TARGET - 0.02 <= utilization <= UTILIZATION_TARGET + UTILIZATION_GROWTH:
        failures.append(f"utilization is {100 * utilization:.1f}%, expected {100 * UTILIZATION_TARGET:.0f}%"
                        f" to {100 * (UTILIZATION_TARGET + UTILIZATION_GROWTH):.0f}%")
    width = die[2] - die[0]
    height = die[3] - die[1]
    if abs(width / height - 2.0) > 0.05:
        failures.append(f"the outline is {width:.2f} x {height:.2f} um, not 2:1 with long edges north and south")

    # keep-out
    keepout = (die[0] + KEEPOUT_INSET - KEEPOUT_SIZE / 2, middle_y - KEEPOUT_SIZE / 2,
               die[0] + KEEPOUT_INSET + KEEPOUT_SIZE / 2, middle_y + KEEPOUT_SIZE / 2)
    if not any(not soft and inside(keepout, rect, 0.01) for soft, rect in design.blockages):
        failures.append("no hard placement blockage covers the keep-out")
    for layer in KEEPOUT_LAYERS:
        if not any(obstruction == layer and inside(keepout, rect, 0.01) for obstruction, rect in design.obstructions):
            failures.append(f"no routing blockage on {layer} covers the keep-out")
    # by the cell's centre, so that a global placement, which may leave a cell across the edge, is judged too
    inside_keepout = []
    for name, component in design.components.items():
        box = box_of(component)
        if box is None:
            continue
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]:
            inside_keepout.append(name)
    if inside_keepout:
        failures.append(f"{len(inside_keepout)} cells lie in the keep-out, such as {inside_keepout[0]}")

    # pins by edge
    for name, pin in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        expected = next((side for pattern, side in SIDES if re.fullmatch(pattern, name)), None)
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1],
                     "north": die[3] - pin["y"]}
        actual = min(distances, key=distances.get)
        if expected is None:
            failures.append(f"pin {name} has no side in the plan")
        elif actual != expected:
            failures.append(f"pin {name} is on the {actual} edge, the plan puts it {expected}")
        if pin["layer"] not in ROUTING_LAYERS:
            failures.append(f"pin {name} is on {pin['layer']}")
    for port, clock, sign in (("rxa", "rxclk_a", 1), ("rxb", "rxclk_b", -1)):
        group = [(name, pin) for name, pin in design.pins.items() if name.startswith(f"{port}_lane[") or name == clock]
        if len(group) != 19 or clock not in design.pins:
            failures.append(f"{port}: expected 18 lanes and {clock} on the west edge, found {len(group)} pins")
            continue
        group.sort(key=lambda item: item[1]["y"])
        if group[9][0] != clock:
            failures.append(f"{clock} is not in the middle of its lanes")
        ys = [pin["y"] for _, pin in group]
        beside = min(ys) >= keepout[3] if sign > 0 else max(ys) <= keepout[1]
        if not beside:
            failures.append(f"the {port} pins are not {'north' if sign > 0 else 'south'} of the keep-out")
    if "rxclk_a" in design.pins and "rxclk_b" in design.pins:
        gap = (design.pins["rxclk_a"]["y"] - middle_y) + (design.pins["rxclk_b"]["y"] - middle_y)
        if abs(gap) > 0.1:
            failures.append(f"the rx clock pins are not mirrored about the west midline ({gap:+.3f} um)")

    # macros: legal, pins west, window in three columns of three, segment rings in two rows of four
    boxes = {}
    for name, component in macros.items():
        box = box_of(component)
        boxes[name] = box
        if component["orient"] != "N":
            failures.append(f"macro {name} is turned ({component['orient']}), its pins must face west")
        if component["status"] not in ("FIXED", "FIRM"):
            failures.append(f"macro {name} is {component['status']}, not fixed")
        if not inside(box, core):
            failures.append(f"macro {name} lies outside the core")
        if component["x"] % round(units * MANUFACTURING_GRID) or component["y"] % round(units * MANUFACTURING_GRID):
            failures.append(f"macro {name} is off the manufacturing grid")
        if (component["x"] - round(core[0] * units)) % round(units * SITE_WIDTH) or \
                (component["y"] - round(core[1] * units)) % round(units * ROW_HEIGHT):
            failures.append(f"macro {name} is off the site and row grid")
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlap(boxes[name], boxes[other]):
                failures.append(f"macros {name} and {other} overlap")
    window = [name for name in names if re.search(r"u_win_(bank\[\d+\]|meta)", name)]
    segment = [name for name in names if re.search(r"u_seg_mem\[\d+\]", name)]
    if len(window) != 9 or len(segment) != 8:
        failures.append(f"expected 9 window and 8 segment macros, found {len(window)} and {len(segment)}")
    else:
        columns = sorted({round(boxes[name][0], 1) for name in window})
        if len(columns) != 3 or any(sum(round(boxes[name][0], 1) == x for name in window) != 3 for x in columns):
            failures.append("the window macros do not stand in three columns of three")
        if min(boxes[name][0] for name in window) < max(boxes[name][2] for name in segment):
            failures.append("the window macros are not east of the segment rings")
        rows_y = sorted({round(boxes[name][1], 1) for name in segment})
        if len(rows_y) != 2 or any(sum(round(boxes[name][1], 1) == y for name in segment) != 4 for y in rows_y):
            failures.append("the segment rings do not stand in two rows of four")
        if min(boxes[name][1] for name in segment) > core[1] + 0.01 or \
                sum(boxes[name][1] + boxes[name][3] for name in segment) / (2 * len(segment)) > middle_y:
            failures.append("the segment rings do not stand in the south of the die")

    # scan chains, traced through the nets from each scan input to its scan output
    loads_of = {}
    for net, pins in design.nets.items():
        for owner, pin in pins:
            loads_of.setdefault((owner, pin), net)
    scan_flops = {name for name, component in design.components.items() if component["master"].startswith("SDF")}
    chained = set()
    chains = 0
    for port in sorted((name for name in design.pins if name.startswith("scan_in[")), key=lambda n: int(n[8:-1])):
        net = loads_of.get(("PIN", port))
        length = 0
        trees = set()
        seen_rising = False
        bad_order = False
        last = None
        for _ in range(args.max_length + 2):
            following = [(owner, pin) for owner, pin in design.nets.get(net, []) if pin == "SI"]
            if len(following) != 1:
                break
            last = following[0][0]
            chained.add(last)
            length += 1
            master = design.components[last]["master"]
            trees.add(loads_of.get((last, "CLK")))
            falling = master.startswith("SDFL")
            if seen_rising and falling:
                bad_order = True
            seen_rising = seen_rising or not falling
            net = loads_of.get((last, "QN"))
        ends = [owner for owner, pin in design.nets.get(net, []) if owner == "PIN" and pin.startswith("scan_out[")]
        if not ends:
            failures.append(f"the chain from {port} does not reach a scan output")
            continue
        chains += 1
        if length > args.max_length:
            failures.append(f"the chain from {port} holds {length} flops, more than {args.max_length}")
        if bad_order:
            failures.append(f"the chain from {port} has a falling-edge flop after a rising one")
        if last and re.search(r"(sync|_gray_sync)\.meta", last):
            failures.append(f"the chain from {port} ends on the first stage of a synchronizer ({last})")
    if chains != args.chain_count:
        failures.append(f"{chains} scan chains are stitched, the plan has {args.chain_count}")
    loose = scan_flops - chained
    if loose:
        failures.append(f"{len(loose)} scan flops are on no chain, such as {sorted(loose)[0]}")
    enables = {owner for owner, pin in design.nets.get("scan_en", []) if pin == "SE"}
    unbuffered = [name for name in scan_flops if loads_of.get((name, "SE")) is None]
    if unbuffered:
        failures.append(f"{len(unbuffered)} scan flops have no scan enable")

    # routing layers
    for layer in sorted((design.special_layers | design.wire_layers) - set(ROUTING_LAYERS)):
        failures.append(f"wires on {layer}, above the block's top layer")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"floorplan check: die {width:.2f} x {height:.2f} um, utilization {100 * utilization:.1f}%,"
          f" {len(macros)} macros, {chains} scan chains, {len(enables)} scan enables on the scan_en net itself,"
          f" {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
