#!/usr/bin/env python3
"""Hold the hand-off views to the block: port slack of each Liberty view against the block's own timing, and the
LEF abstract against the floorplan."""

import argparse
import csv
import json
import math
import re
import sys

BLOCK_COLUMNS = ["corner", "port", "setup_ps", "hold_ps", "setup_credit_ps", "hold_credit_ps", "setup_modelled_ps",
                 "hold_modelled_ps"]
VIEW_COLUMNS = ["corner", "port", "setup_ps", "hold_ps"]
BLOCK_RESET_COLUMNS = ["corner", "port", "clock", "flop", "slack_ps", "insertion_ps", "margin_ps"]
VIEW_RESET_COLUMNS = ["corner", "port", "clock", "slack_ps"]
CHECKS = (("setup_ps", "setup"), ("hold_ps", "hold"))
GRID = 0.001


def fail(message):
    print(f"views: {message} FAIL")
    sys.exit(1)


def slack(text):
    if text == "INF":
        return math.inf
    return float(text)


def read_ports(path, columns):
    try:
        with open(path, newline="") as handle:
            lines = list(csv.reader(handle))
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if not lines or lines[0] != columns:
        fail(f"{path} does not start with the columns {','.join(columns)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        try:
            row = dict(zip(columns, line, strict=True))
            figures = {key: slack(row[key]) for key, _ in CHECKS}
            figures.update({key: slack(row[key]) for key in row if key.endswith("_modelled_ps")})
            figures["credit"] = max((float(row[key]) for key in ("setup_credit_ps", "hold_credit_ps")
                                     if row.get(key)), default=0.0)
        except ValueError:
            fail(f"line {number} of {path} does not parse: {','.join(line)}")
        key = (row["corner"], row["port"])
        if key in rows:
            fail(f"{path} repeats {key[1]} at {key[0]}")
        rows[key] = figures
    if not rows:
        fail(f"{path} holds no port")
    return rows


def read_rows(path, columns, figures):
    try:
        with open(path, newline="") as handle:
            lines = list(csv.reader(handle))
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if not lines or lines[0] != columns:
        fail(f"{path} does not start with the columns {','.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        try:
            row = dict(zip(columns, line, strict=True))
            for key in figures:
                row[key] = float(row[key])
        except ValueError:
            fail(f"line {number} of {path} does not parse: {','.join(line)}")
        rows.append(row)
    return rows


def compare_resets(block, view, block_paths, view_checks, tolerance):
    """Setup of the reset pins, one check per capturing clock: the view's slack less the clock's insertion at the
    synchronizer, against the block's slack of the path that the view's check stands for."""
    failures = []
    results = []
    ports = sorted({(row["corner"], row["port"]) for row in block_paths})
    for corner, port in ports:
        paths = [row for row in block_paths if (row["corner"], row["port"]) == (corner, port)]
        checks = {}
        for row in view_checks:
            if (row["corner"], row["port"]) == (corner, port):
                if row["clock"] in checks:
                    fail(f"the view's checks repeat {port} against {row['clock']} at {corner}")
                checks[row["clock"]] = row["slack_ps"]
        clocks = {row["clock"] for row in paths}
        for clock in sorted(set(checks) - clocks):
            failures.append(f"{port} has a check against {clock} at {corner} in the view, and the block has no"
                            " insertion for it")
        for clock in sorted(clocks - set(checks)):
            failures.append(f"{port} has no check against {clock} at {corner} in the view")

        # the model keeps, for each clock, the path of least slack once the insertion is added
        for clock in sorted(clocks & set(checks)):
            path = min((row for row in paths if row["clock"] == clock),
                       key=lambda row: row["slack_ps"] + row["insertion_ps"])
            theirs = checks[clock]
            difference = theirs - path["insertion_ps"] - path["slack_ps"]
            results.append((difference, f"{port} setup against {clock} at {corner}", path["insertion_ps"]))
            if abs(difference) > tolerance:
                failures.append(f"{port} setup against {clock} at {corner} is {theirs:.1f} ps in the view, less"
                                f" {path['insertion_ps']:.1f} ps of insertion at {path['flop']}, and"
                                f" {path['slack_ps']:.1f} ps in the block, {difference:+.1f} ps apart")

        # each side's slack at the pin is the least of what was compared, or a path or check went unreported
        key = (corner, port)
        least = min(row["slack_ps"] for row in paths)
        if key in block and abs(block[key]["setup_ps"] - least) > tolerance:
            failures.append(f"{port} setup at {corner} is {block[key]['setup_ps']:.1f} ps in the block, its reset"
                            f" paths give {least:.1f} ps")
        least = min(checks.values(), default=math.inf)
        if key in view and abs(view[key]["setup_ps"] - least) > tolerance:
            failures.append(f"{port} setup at {corner} is {view[key]['setup_ps']:.1f} ps in the view, its checks"
                            f" give {least:.1f} ps")
    return failures, results, set(ports)


def compare_timing(block, view, tolerance, limits, resets):
    """Each slack of the view against the block's slack without the paths that the timing model leaves out, and
    the optimism of the view on those paths against its own limit."""
    failures = []
    worst = (0.0, "")
    omitted = (0.0, "")
    compared = 0
    outside = 0
    for key in sorted(block):
        corner, port = key
        if key not in view:
            failures.append(f"{port} is missing from the view at {corner}")
            continue
        for column, check in CHECKS:
            if check == "setup" and key in resets:
                continue
            full = block[key][column]
            ours = block[key][column.replace("_ps", "_modelled_ps")]
            theirs = view[key][column]
            if any(math.isinf(figure) for figure in (full, ours, theirs)):
                if not full == ours == theirs:
                    failures.append(f"{port} {check} at {corner} is {theirs:.1f} ps in the view, {ours:.1f} ps in the"
                                    f" block as modelled and {full:.1f} ps in full: one of them is untimed")
                continue
            compared += 1
            difference = theirs - ours
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {check} at {corner}")
            if abs(difference) > tolerance:
                outside += 1
                failures.append(f"{port} {check} at {corner} is {theirs:.1f} ps in the view and {ours:.1f} ps in the"
                                f" block as modelled, {difference:+.1f} ps apart")
            optimism = ours - full
            if optimism > omitted[0]:
                omitted = (optimism, f"{port} {check} at {corner}")
            if optimism > limits[check]:
                failures.append(f"{port} {check} at {corner} is {full:.1f} ps in the block, and {optimism:.1f} ps more"
                                f" without the paths through output-to-output arcs, which the view leaves out"
                                f" (at most {limits[check]:g} ps)")
    for key in sorted(set(view) - set(block)):
        failures.append(f"{key[1]} is in the view at {key[0]} but not in the block")
    return failures, worst, omitted, compared, outside


def parse_lef(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", match.group(2))
        pins[match.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes(match.group(2))}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    return (float(size.group(1)), float(size.group(2))), pins, shapes(obstruction.group(1)) if obstruction else []


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(float(word) for word in words[1:5])))
    return found


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def compare_lef(path, plan_path, layers, supply_layer):
    try:
        with open(plan_path) as handle:
            plan = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read the floorplan {plan_path} ({error})")
    (width, height), pins, obstructions = parse_lef(path)
    die = plan["die"]
    failures = []
    if abs(width - (die[2] - die[0])) > GRID or abs(height - (die[3] - die[1])) > GRID:
        failures.append(f"the abstract is {width:g} x {height:g} um, the die {die[2] - die[0]:g} x {die[3] - die[1]:g} um")

    # signal pins on the edge and layer of the floorplan, centred where it puts them
    planned = {pin["name"]: pin for pin in plan["pins"]}
    for name, pin in sorted(planned.items()):
        if name not in pins:
            failures.append(f"pin {name} is missing")
            continue
        found = pins[name]["shapes"]
        if len(found) != 1 or found[0][0] != pin["layer"]:
            failures.append(f"pin {name} is on {' '.join(sorted({layer for layer, _ in found}))}, the plan puts it on"
                            f" {pin['layer']}")
            continue
        x1, y1, x2, y2 = found[0][1]
        edge = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}[pin["side"]]
        along = (y1 + y2) / 2 - pin["y"] if pin["side"] in ("west", "east") else (x1 + x2) / 2 - pin["x"]
        if abs(edge) > GRID or abs(along) > GRID:
            failures.append(f"pin {name} is not at its place on the {pin['side']} edge")
    for name in sorted(set(pins) - set(planned)):
        if pins[name]["use"] == "SIGNAL":
            failures.append(f"pin {name} is not in the floorplan")

    # supply pins on the top layer of the block's grid
    for use in ("POWER", "GROUND"):
        supplies = [name for name, pin in pins.items() if pin["use"] == use]
        if not supplies:
            failures.append(f"no {use.lower()} pin")
        for name in supplies:
            off = sorted({layer for layer, _ in pins[name]["shapes"] if layer != supply_layer})
            if off or not pins[name]["shapes"]:
                failures.append(f"supply pin {name} has shapes on {' '.join(off) or 'no layer'}, not only {supply_layer}")

    # every routing layer blocked over the die, but for the keep-out on the layers that it frees
    keepout = plan["keepout"]
    outline = (die[0], die[1], die[2], die[3])
    blocked = sorted({layer for layer, _ in obstructions})
    if blocked != sorted(layers):
        failures.append(f"obstructions are on {' '.join(blocked) or 'no layer'}, not on {' '.join(layers)}")
    for layer in layers:
        boxes = [box for name, box in obstructions if name == layer]
        free = layer in plan["keepout_layers"]
        covered = sum(area(box) for box in boxes)
        expected = area(outline) - (area(keepout) if free else 0.0)
        if free and any(overlap(box, keepout) for box in boxes):
            failures.append(f"the obstruction on {layer} covers the keep-out")
        if abs(covered - expected) > GRID * (width + height):
            failures.append(f"the obstruction on {layer} covers {covered:.1f} um2, not {expected:.1f} um2")
    return failures, len(planned)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", nargs="+", required=True, help="port slack of the block, one CSV per corner")
    parser.add_argument("--view", nargs="+", required=True, help="port slack of the Liberty view, one CSV per corner")
    parser.add_argument("--block-resets", nargs="+", required=True,
                        help="reset paths of the block with the capturing clock's insertion, one CSV per corner")
    parser.add_argument("--view-resets", nargs="+", required=True,
                        help="slack of the view's reset checks per capturing clock, one CSV per corner")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="view against the block as modelled, setup, recovery and hold, ps")
    parser.add_argument("--omitted-setup", type=float, required=True,
                        help="optimism of the view on paths that it leaves out, setup, ps")
    parser.add_argument("--omitted-hold", type=float, required=True,
                        help="optimism of the view on paths that it leaves out, hold, ps")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--plan", required=True, help="the floorplan's JSON")
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers of the block")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--views", required=True, help="the views that were compared, for the summary")
    args = parser.parse_args()

    block = {}
    for path in args.block:
        block.update(read_ports(path, BLOCK_COLUMNS))
    view = {}
    for path in args.view:
        view.update(read_ports(path, VIEW_COLUMNS))
    corners = sorted({corner for corner, _ in block})
    if corners != sorted({corner for corner, _ in view}):
        fail(f"the block is timed at {' '.join(corners)}, the views at {' '.join(sorted({c for c, _ in view}))}")

    block_resets = []
    for path in args.block_resets:
        block_resets += read_rows(path, BLOCK_RESET_COLUMNS, ("slack_ps", "insertion_ps", "margin_ps"))
    view_resets = []
    for path in args.view_resets:
        view_resets += read_rows(path, VIEW_RESET_COLUMNS, ("slack_ps",))
    if not block_resets:
        fail("the block's reports name no reset path, so no insertion can be credited")
    reset_corners = sorted({row["corner"] for row in block_resets})
    if reset_corners != corners:
        fail(f"the block's reset paths are reported at {' '.join(reset_corners)}, its ports at {' '.join(corners)}")

    limits = {"setup": args.omitted_setup, "hold": args.omitted_hold}
    reset_failures, reset_results, resets = compare_resets(block, view, block_resets, view_resets, args.tolerance)
    failures, worst, omitted, compared, outside = compare_timing(block, view, args.tolerance, limits, resets)
    failures = reset_failures + failures
    for difference, name, _ in reset_results:
        compared += 1
        outside += abs(difference) > args.tolerance
        if abs(difference) > abs(worst[0]):
            worst = (difference, name)
    lef_failures, planned = compare_lef(args.lef, args.plan, args.layers, args.supply_layer)
    for failure in failures + lef_failures:
        print(f"FAIL: {failure}")

    credit = max(figures["credit"] for figures in block.values())
    insertion = max((credit for _, _, credit in reset_results), default=0.0)
    verdict = "FAIL" if failures or lef_failures else "PASS"
    faults = f"{len(lef_failures)} fault{'' if len(lef_failures) == 1 else 's'}"
    print(f"views: {compared - outside} of {compared} port slacks at {', '.join(corners)} within +/-{args.tolerance:g} ps"
          f" of the block as modelled (worst {worst[0]:+.1f} ps, {worst[1] or 'none'}; the block's reference credit"
          f" of up to {credit:.1f} ps left out; reset pins compared after the synchronizer clock's insertion, up to"
          f" {insertion:.1f} ps), paths left out of the view worth up to {omitted[0]:.1f} ps"
          f" ({omitted[1] or 'none'}; at most {args.omitted_setup:g} ps setup, {args.omitted_hold:g} ps hold),"
          f" LEF of {planned} pins with {faults}, {args.views} {verdict}")
    sys.exit(1 if failures or lef_failures else 0)


if __name__ == "__main__":
    main()
