#!/usr/bin/env python3
"""Map a gate-level patch onto the spare cells of a routed layout.

Reads the patch (gates on existing nets, and input pins moved to the new nets), picks for each gate the
nearest free spare cell of its kind, and writes the connection edits for the router, the patched netlist
and a table of the spares used.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, read_lef_masters  # noqa: E402

SPARE_MASTERS = {
    "INV": "INVx2_ASAP7_75t_R",
    "NAND2": "NAND2x1_ASAP7_75t_R",
    "NOR2": "NOR2x1_ASAP7_75t_R",
    "AO22": "AO22x1_ASAP7_75t_R",
    "DFF": "DFFHQNx1_ASAP7_75t_R",
}
OUTPUT_PIN = {"INV": "Y", "NAND2": "Y", "NOR2": "Y", "AO22": "Y", "DFF": "QN"}
NET_PREFIX = "eco_"


def read_def_places(path):
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000.0
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def centroid(points):
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="connection edits for the router, in Tcl")
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--table", required=True, help="spares used, as CSV")
    args = parser.parse_args()

    patch = json.loads(Path(args.patch).read_text())
    masters = read_lef_masters(args.lef)
    netlist = Netlist(args.netlist)
    netlist.connect(masters)
    places = read_def_places(args.def_file)
    errors = []

    def net_points(net):
        points = []
        driver = netlist.drivers.get(net)
        if driver and driver[0] in places:
            points.append(places[driver[0]][1:])
        return points

    # every existing net of the patch must exist, and every moved pin must sit on its stated net
    gates = {gate["name"]: gate for gate in patch["gates"]}
    for gate in patch["gates"]:
        if gate["kind"] not in SPARE_MASTERS:
            errors.append(f"gate {gate['name']}: no spare of kind {gate['kind']}")
        for pin, net in gate["pins"].items():
            if net.startswith("$") and net[1:] not in gates:
                errors.append(f"gate {gate['name']}.{pin}: no gate {net[1:]}")
            elif not net.startswith(("$", "@")) and net not in netlist.drivers:
                errors.append(f"gate {gate['name']}.{pin}: net {net} has no driver in the netlist")
    for move in patch["moves"]:
        instance = netlist.instances.get(move["instance"])
        if instance is None:
            errors.append(f"move: no instance {move['instance']}")
        elif instance[1].get(move["pin"]) != move["from"]:
            errors.append(f"move: {move['instance']}.{move['pin']} is on {instance[1].get(move['pin'])}, "
                          f"not {move['from']}")
        if move["to"][1:] not in gates:
            errors.append(f"move: no gate {move['to'][1:]}")
    if errors:
        print("\n".join(f"eco patch: {error}" for error in errors))
        sys.exit(1)

    # free spares by kind, with their cluster's tie nets
    free = {kind: [] for kind in SPARE_MASTERS}
    for name, (master, x, y) in places.items():
        if not name.startswith("spare_"):
            continue
        for kind, spare_master in SPARE_MASTERS.items():
            if master == spare_master:
                free[kind].append((name, x, y))

    # each gate goes to the free spare nearest to what it connects: the drivers of its existing nets,
    # the gates already placed among its inputs and the pins that it will drive
    users = {name: [] for name in gates}
    for gate in patch["gates"]:
        for net in gate["pins"].values():
            if net.startswith("$"):
                users[net[1:]].append(("gate", gate["name"]))
    for move in patch["moves"]:
        users[move["to"][1:]].append(("pin", move["instance"]))

    chosen = {}
    rows = []
    for gate in patch["gates"]:
        points = []
        for net in gate["pins"].values():
            if net.startswith("$"):
                if net[1:] in chosen:
                    points.append(places[chosen[net[1:]]][1:])
            elif not net.startswith("@"):
                points.extend(net_points(net))
        for kind, name in users[gate["name"]]:
            if kind == "pin":
                points.append(places[name][1:])
        # a gate on a path with little slack is kept beside the pin that it serves
        if gate.get("near"):
            points = [places[name][1:] for name in gate["near"]]
        target = centroid(points)
        if target is None:
            print(f"eco patch: gate {gate['name']} has no placed neighbour")
            sys.exit(1)
        candidates = free[gate["kind"]]
        if not candidates:
            print(f"eco patch: no free spare of kind {gate['kind']} for {gate['name']}")
            sys.exit(1)
        best = min(candidates, key=lambda spare: math.hypot(spare[1] - target[0], spare[2] - target[1]))
        candidates.remove(best)
        chosen[gate["name"]] = best[0]
        distance = math.hypot(best[1] - target[0], best[2] - target[1])
        rows.append((gate["name"], gate["kind"], best[0], best[1], best[2], target[0], target[1], distance))

    # connection edits: spare inputs off their tie nets onto the patch's nets, outputs onto new nets, and the
    # moved pins onto the outputs
    def resolve(net, spare):
        if net.startswith("$"):
            return NET_PREFIX + net[1:]
        if net.startswith("@"):
            cluster = spare.split("_")[1]
            return f"spare_{cluster}_{net[1:]}"
        return net

    edits = []
    new_pins = {}
    for gate in patch["gates"]:
        edits.append(f"eco_new_net {NET_PREFIX}{gate['name']}")
    for gate in patch["gates"]:
        spare = chosen[gate["name"]]
        pins = dict(netlist.instances[spare][1])
        for pin, net in gate["pins"].items():
            target_net = resolve(net, spare)
            if pins.get(pin) != target_net:
                if pins.get(pin) is not None:
                    edits.append(f"eco_disconnect {spare} {pin}")
                edits.append(f"eco_connect {spare} {pin} {target_net}")
                pins[pin] = target_net
        output = OUTPUT_PIN[gate["kind"]]
        edits.append(f"eco_connect {spare} {output} {NET_PREFIX}{gate['name']}")
        pins[output] = NET_PREFIX + gate["name"]
        new_pins[spare] = pins
    for move in patch["moves"]:
        instance = move["instance"]
        pins = new_pins.get(instance, dict(netlist.instances[instance][1]))
        edits.append(f"eco_disconnect {instance} {move['pin']}")
        edits.append(f"eco_connect {instance} {move['pin']} {resolve(move['to'], instance)}")
        pins[move["pin"]] = resolve(move["to"], instance)
        new_pins[instance] = pins
    Path(args.edits).write_text("\n".join(edits) + "\n")

    with open(args.table, "w") as table:
        table.write("gate,kind,spare,x_um,y_um,target_x_um,target_y_um,distance_um\n")
        for row in rows:
            table.write("{},{},{},{:.3f},{:.3f},{:.3f},{:.3f},{:.1f}\n".format(*row))

    # patched netlist: the changed instances written again, the new nets declared
    text = Path(args.netlist).read_text()
    for instance, pins in new_pins.items():
        master = netlist.instances[instance][0]
        escaped = re.escape("\\" + instance + " ") if "." in instance else re.escape(instance) + r"\s"
        match = re.search(r"(?m)^\s*" + re.escape(master) + r"\s+" + escaped + r"\s*\(.*?\);", text, re.S)
        if match is None:
            print(f"eco patch: instance {instance} not found in {args.netlist}")
            sys.exit(1)
        name = "\\" + instance + " " if "." in instance else instance
        body = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items() if net is not None)
        text = text[:match.start()] + f" {master} {name} ({body});" + text[match.end():]
    declarations = "".join(f" wire {NET_PREFIX}{name};\n" for name in gates)
    match = re.search(r"(?m)^\s*wire\s", text)
    text = text[:match.start()] + declarations + text[match.start():]
    Path(args.netlist_out).write_text(text)

    longest = max(rows, key=lambda row: row[7])
    print(f"eco patch: {len(rows)} spares used, {len(patch['moves'])} pins moved, "
          f"farthest {longest[2]} at {longest[7]:.1f} um from its neighbours")


if __name__ == "__main__":
    main()
