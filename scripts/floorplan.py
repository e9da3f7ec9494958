#!/usr/bin/env python3
"""Floorplan of moraine_mrg: die, macros, keep-out, capture fences, unit guides and pins, from the synthesized netlist."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, read_lef_masters  # noqa: E402

ROW = 0.27
SITE = 0.054
# x and y steps that keep rows, sites and the M4/M5 tracks in line (lcm of 0.054 and 0.048, and of 0.27 and 0.048)
STEP_X = 0.432
STEP_Y = 2.16
CORE_MARGIN = 2.16
M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012

KEEPOUT_SIZE = 25.0
KEEPOUT_INSET = 20.0
CHANNEL = 9.072
OUTPUT_STRIP = 12.96
LANE_PITCH = 0.96
LANE_GAP = 1.44
FENCE_WIDTH = 8.64
TAP_WIDTH = 0.216
TAP_DISTANCE = 25.0


def snap(value, step, up=False):
    count = value / step
    count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(count * step, 4)


def on_track(value, pitch, offset):
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def scan_master(master):
    """The scan twin that the flop will become, for the area estimate."""
    found = re.match(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)", master)
    if not found:
        return master
    return f"SDF{found.group(1)}x{found.group(2)}_{found.group(3)}"


def bus_bits(ports, name):
    bits = [port for port in ports if re.fullmatch(re.escape(name) + r"\[\d+\]", port)]
    return sorted(bits, key=lambda port: int(port.split("[")[1][:-1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="fixed outline in um; the utilization then only sizes a first floorplan")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    masters = read_lef_masters(args.lef)
    netlist = Netlist(args.netlist)

    # areas
    cell_area = 0.0
    macros = {}
    for name, (master, _) in netlist.instances.items():
        info = masters[master]
        if info["class"] == "BLOCK":
            macros[name] = master
        else:
            info = masters.get(scan_master(master), info)
            cell_area += info["width"] * info["height"]
    macro_area = sum(masters[m]["width"] * masters[m]["height"] for m in macros.values())

    # core at the target utilization, taps counted row by row; the die, margins included, is exactly 2:1
    def outline(area):
        height = round(math.sqrt(area / 2.0) / STEP_Y) * STEP_Y
        return snap(2.0 * height + 2.0 * CORE_MARGIN, STEP_X, up=True), height

    core_area = (cell_area + macro_area) / args.utilization
    for _ in range(3):
        width, height = outline(core_area)
        rows = round(height / ROW)
        tap_area = rows * (math.ceil(width / TAP_DISTANCE) + 2) * TAP_WIDTH * ROW
        core_area = (cell_area + macro_area + tap_area) / args.utilization
    width, height = outline(core_area)
    if args.die:
        width = args.die[0] - 2.0 * CORE_MARGIN
        height = args.die[1] - 2.0 * CORE_MARGIN
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + width, CORE_MARGIN + height)
    die = (0.0, 0.0, core[2] + CORE_MARGIN, core[3] + CORE_MARGIN)
    middle_y = (die[1] + die[3]) / 2.0

    # window macros: three columns of three against the output strip, pins west
    window = []
    segment = []
    for name, master in macros.items():
        bank = re.search(r"u_win_bank\[(\d+)\]", name)
        ring = re.search(r"u_seg_mem\[(\d+)\]", name)
        if bank:
            window.append((int(bank.group(1)), name))
        elif "u_win_meta" in name:
            window.append((len(window) + 100, name))
        elif ring:
            segment.append((int(ring.group(1)), name))
        else:
            sys.exit(f"floorplan: macro {name} ({master}) has no place in the plan")
    window = [name for _, name in sorted(window)]
    segment = [name for _, name in sorted(segment)]
    if len(window) != 9 or len(segment) != 8:
        sys.exit(f"floorplan: expected 9 window and 8 segment macros, found {len(window)} and {len(segment)}")

    placements = []
    column_width = max(masters[macros[name]]["width"] for name in window)
    column_height = sum(masters[macros[name]]["height"] for name in window[:3])
    gap = snap((height - column_height) / 4.0, STEP_Y)
    if gap < 0:
        sys.exit("floorplan: the core is lower than a column of three window macros")
    column_right = core[2] - OUTPUT_STRIP
    window_left = None
    for column in range(3):
        left = snap(column_right - (2 - column) * (column_width + CHANNEL) - column_width, STEP_X)
        window_left = left if window_left is None else min(window_left, left)
        y = core[1] + gap
        for name in window[3 * column:3 * column + 3]:
            placements.append({"name": name, "master": macros[name], "x": left, "y": round(y, 4), "orient": "R0",
                               "group": "window", "column": column})
            y = snap(y + masters[macros[name]]["height"] + gap, STEP_Y, up=True)

    # segment rings: two rows of four in the south of the middle, pins west
    ring_width = masters[macros[segment[0]]]["width"]
    ring_height = masters[macros[segment[0]]]["height"]
    ring_pitch = snap(ring_width + CHANNEL, STEP_X, up=True)
    ring_right = window_left - CHANNEL
    ring_left = snap(ring_right - 4 * ring_pitch + CHANNEL, STEP_X)
    for index, name in enumerate(segment):
        row, column = divmod(index, 4)
        x = snap(ring_left + column * ring_pitch, STEP_X)
        y = snap(core[1] + row * ring_height, STEP_Y, up=True)
        placements.append({"name": name, "master": macros[name], "x": x, "y": y, "orient": "R0",
                           "group": "segment", "row": row})

    # keep-out for the thermal and process monitor
    keepout = (die[0] + KEEPOUT_INSET - KEEPOUT_SIZE / 2.0, middle_y - KEEPOUT_SIZE / 2.0,
               die[0] + KEEPOUT_INSET + KEEPOUT_SIZE / 2.0, middle_y + KEEPOUT_SIZE / 2.0)

    # pins
    pins = []
    ports = netlist.ports

    def add(name, side, layer, position):
        if name not in ports:
            sys.exit(f"floorplan: port {name} is not in the netlist")
        if side in ("west", "east"):
            y = on_track(position, M4_PITCH, M4_OFFSET)
            x = die[0] if side == "west" else die[2]
        else:
            x = on_track(position, M5_PITCH, M5_OFFSET)
            y = die[1] if side == "south" else die[3]
        pins.append({"name": name, "side": side, "layer": layer, "x": x, "y": y})

    # west: each clock in the middle of its 18 lanes, port A north of the keep-out and B mirrored south
    fences = []
    for port, clock, sign, lanes in (("a", "rxclk_a", 1, "rxa_lane"), ("b", "rxclk_b", -1, "rxb_lane")):
        bits = bus_bits(ports, lanes)
        order = bits[:len(bits) // 2] + [clock] + bits[len(bits) // 2:]
        start = middle_y + sign * (KEEPOUT_SIZE / 2.0 + LANE_GAP)
        for index, name in enumerate(order):
            add(name, "west", "M4", start + sign * index * LANE_PITCH)
        span = (start, start + sign * (len(order) - 1) * LANE_PITCH)
        low = snap(min(span) - LANE_PITCH, ROW)
        high = snap(max(span) + LANE_PITCH, ROW, up=True)
        fences.append({"name": f"rx_capture_{port}", "pattern": f"u_rx_capture_{port}.*",
                       "box": [core[0], low, core[0] + FENCE_WIDTH, high]})

    def spread(names, side, layer, centre, pitch):
        first = centre - (len(names) - 1) * pitch / 2.0
        for index, name in enumerate(names):
            add(name, side, layer, first + index * pitch)

    # north: the host stream over the front-end column
    host_in = ["host_in_valid", "host_in_last"] + bus_bits(ports, "host_in_data") + ["host_in_ready"]
    host_out = ["host_out_valid", "host_out_last"] + bus_bits(ports, "host_out_data") + ["host_out_ready"]
    host_centre = core[0] + 0.22 * width
    spread(host_in + host_out, "north", "M5", host_centre, 0.384)

    # east: the merged output, centred on the edge
    east = ["out_valid", "out_first", "out_last", "out_gap", "out_ready"] + bus_bits(ports, "out_len") \
        + bus_bits(ports, "out_seq") + bus_bits(ports, "out_data")
    spread(east, "east", "M4", middle_y, 0.768)

    # south: clocks and resets in the middle, and each chain's scan input and output side by side along the
    # rest of the edge; the two rx chains come first, at the west end, near the capture regions
    control = ["scan_mode", "scan_en", "core_rst_n", "rxa_rst_n", "rxb_rst_n", "scan_clk", "core_clk"]
    middle_x = (die[0] + die[2]) / 2.0
    spread(control, "south", "M5", middle_x, 1.92)
    chains = len(bus_bits(ports, "scan_in"))
    order = [chains - 1, chains - 2] + list(range(chains - 2))
    pairs = [name for index in order for name in (f"scan_in[{index}]", f"scan_out[{index}]")]
    half = len(pairs) // 2
    spread(pairs[:half], "south", "M5", (die[0] + middle_x - 10.0) / 2.0, (middle_x - 30.0 - die[0]) / half)
    spread(pairs[half:], "south", "M5", (middle_x + 10.0 + die[2]) / 2.0, (die[2] - 30.0 - middle_x) / half)

    # unit guides along the data flow, west to east: front ends beside their capture fences, the filter and the
    # session table beside the decoders, host_if under its pins, the reparsers and reassembly west of the rings, the
    # window's logic between them and the window columns, out_stage east of the last column. Each slot keeps its
    # anchored side and is cut to the unit's cell area at the guide density.
    ring_left = min(p["x"] for p in placements if p["group"] == "segment")
    ring_top = max(p["y"] for p in placements if p["group"] == "segment") + ring_height
    window_columns = sorted({p["x"] for p in placements if p["group"] == "window"})
    halo = 1.0
    west = fences[0]["box"][2]
    window_west = window_columns[0] - halo
    guides = [
        ("front_a", "west", ["u_rx_frame_a.*", "u_rx_fifo_a.*", "u_hdr_decode_a.*"],
         [west, keepout[3] + halo, 45.0, 124.0]),
        ("front_b", "west", ["u_rx_frame_b.*", "u_rx_fifo_b.*", "u_hdr_decode_b.*"],
         [west, 30.0, 45.0, keepout[1] - halo]),
        ("host_if", "north", ["u_host_if.*"], [west, 124.0, 68.0, core[3]]),
        ("group_filter", "west", ["u_group_filter.*"], [45.0, 66.0, 80.0, 100.0]),
        ("session_table", "west", ["u_session_table.*"], [45.0, 30.0, 80.0, 66.0]),
        ("tcp_reassembly", "east", ["u_tcp_reassembly.*"], [35.0, core[1], ring_left - halo, 30.0]),
        ("replay_reparser", "east", ["u_replay_reparser.*"], [80.0, 30.0, ring_left - halo, ring_top + halo]),
        ("mcast_reparser", "east", ["u_mcast_reparser.*"], [68.0, 100.0, 118.0, core[3]]),
        ("merge_window", "east", ["u_merge_window.*"], [118.0, ring_top + halo, window_west, core[3]]),
        ("out_stage", "east", ["u_out_stage.*"], [window_columns[2] + column_width + halo, core[1], core[2], core[3]]),
    ]
    guides = [{"name": name, "side": side, "patterns": patterns,
               "box": [snap(x1, SITE, up=True), snap(y1, ROW, up=True), snap(x2, SITE), snap(y2, ROW)]}
              for name, side, patterns, (x1, y1, x2, y2) in guides]

    placed = {pin["name"] for pin in pins}
    missing = sorted(set(ports) - placed)
    if missing:
        sys.exit(f"floorplan: ports without a place: {' '.join(missing[:10])}")

    plan = {"die": die, "core": core, "utilization": args.utilization, "cell_area": round(cell_area, 3),
            "macro_area": round(macro_area, 3), "keepout": keepout, "keepout_layers": ["M1", "M2", "M3", "M4"],
            "macros": placements, "pins": pins, "fences": fences,
            "guides": guides}
    Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")

    def numbers(values):
        return " ".join(f"{value:.3f}" for value in values)

    lines = [f"set die_area {{{numbers(die)}}}", f"set core_area {{{numbers(core)}}}", "set macros {"]
    for macro in placements:
        lines.append(f"    {{{macro['name']}}} {macro['x']:.3f} {macro['y']:.3f} {macro['orient']}")
    lines.append("}")
    lines.append(f"set keepout {{{numbers(keepout)}}}")
    lines.append(f"set keepout_layers {{{' '.join(plan['keepout_layers'])}}}")
    lines.append("set fences {")
    for fence in fences:
        lines.append(f"    {{{fence['name']} {{{fence['pattern']}}} {{{numbers(fence['box'])}}}}}")
    lines.append("}")
    lines.append("set guides {")
    for guide in guides:
        lines.append(f"    {{{guide['name']} {guide['side']} {{{' '.join(guide['patterns'])}}} {{{numbers(guide['box'])}}}}}")
    lines.append("}")
    lines.append("set pins {")
    for pin in pins:
        lines.append(f"    {{{pin['name']}}} {pin['layer']} {pin['x']:.3f} {pin['y']:.3f}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {width:.2f} x {height:.2f} um,"
          f" die {die[2]:.2f} x {die[3]:.2f} um, cells and macros {100 * (cell_area + macro_area) / (width * height):.1f}% of the core")


if __name__ == "__main__":
    main()
