#!/usr/bin/env python3
"""Scan plan of moraine_mrg: which flops become scan flops, and the chains they are stitched into by place."""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, read_lef_masters  # noqa: E402

CLOCK_PORTS = {"core_clk": "core", "rxclk_a": "rxa", "rxclk_b": "rxb"}
# the scan ports of the two rx chains, which the functional constraints time to their rx clocks
RX_CHAINS = {"rxa": 46, "rxb": 47}
FLOP = re.compile(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$")
ASYNC_FLOP = re.compile(r"DFFASR")


def trace_clock(netlist, net):
    """Walk a clock net back through buffers, inverters and clock gates to the clock mux; return the tree and inversions."""
    inversions = 0
    for _ in range(64):
        if net in CLOCK_PORTS:
            return CLOCK_PORTS[net], inversions
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, inversions
        name, _ = driver
        master, pins = netlist.instances[name]
        if master.startswith(("BUF", "HB")):
            net = netlist.net(pins["A"])
        elif master.startswith("INV"):
            inversions += 1
            net = netlist.net(pins["A"])
        elif master.startswith("ICG"):
            net = netlist.net(pins["CLK"])
        else:
            # the clock mux: its one functional clock input names the tree
            trees = {CLOCK_PORTS[netlist.net(value)] for value in pins.values() if netlist.net(value) in CLOCK_PORTS}
            if len(trees) == 1:
                return trees.pop(), inversions
            return None, inversions
    return None, inversions


def data_source_tree(netlist, flops, net):
    """The tree of the flop that drives a data net through buffers and inverters alone, if any."""
    for _ in range(16):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        name, _ = driver
        if name in flops:
            return flops[name]["tree"]
        master, pins = netlist.instances[name]
        if master.startswith(("BUF", "INV", "HB")):
            net = netlist.net(pins["A"])
        else:
            return None
    return None


def swap(args):
    masters = read_lef_masters(args.lef)
    netlist = Netlist(args.netlist)
    netlist.connect(masters)

    flops = {}
    kept = []
    for name, (master, pins) in sorted(netlist.instances.items()):
        if ASYNC_FLOP.match(master):
            kept.append(name)
            continue
        found = FLOP.match(master)
        if not found:
            if master.startswith(("DFF", "SDF", "DHL", "DLL")):
                sys.exit(f"scan_plan: flop {name} has a master ({master}) without a scan twin")
            continue
        tree, inversions = trace_clock(netlist, netlist.net(pins["CLK"]))
        if tree is None:
            sys.exit(f"scan_plan: the clock of {name} reaches no clock mux")
        edge = found.group(1)
        falling = (edge == "L") != (inversions % 2 == 1)
        clock = ""
        # a rising flop behind its own clock inverter becomes a falling scan flop on the clock before it
        driver = netlist.drivers.get(netlist.net(pins["CLK"]))
        if edge == "H" and falling and driver and netlist.instances[driver[0]][0].startswith("INV"):
            edge = "L"
            clock = netlist.net(netlist.instances[driver[0]][1]["A"])
        flops[name] = {"master": master, "scan_master": f"SDF{edge}x{found.group(2)}_{found.group(3)}",
                       "tree": tree, "falling": falling, "synchronizer": False, "clock": clock}

    # first stages of synchronizers: data straight from a flop of another tree
    for name, flop in flops.items():
        source = data_source_tree(netlist, flops, netlist.net(netlist.instances[name][1]["D"]))
        if source is not None and source != flop["tree"]:
            flop["synchronizer"] = True

    plan = {"flops": flops, "kept": kept}
    Path(args.json).write_text(json.dumps(plan, indent=0) + "\n")
    with open(args.tcl, "w") as tcl:
        tcl.write("set scan_swaps {\n")
        for name, flop in flops.items():
            tcl.write(f"    {{{{{name}}} {flop['scan_master']} {{{flop['clock']}}}}}\n")
        tcl.write("}\n")
    counts = {}
    for flop in flops.values():
        key = f"{flop['tree']}{' falling' if flop['falling'] else ''}"
        counts[key] = counts.get(key, 0) + 1
    print(f"scan_plan: {len(flops)} flops to swap, {len(kept)} reset synchronizer flops kept;"
          f" {', '.join(f'{key} {count}' for key, count in sorted(counts.items()))}")


def split(flops, count):
    """Cut a set of placed flops into count groups of near-equal size by alternate vertical and horizontal cuts."""
    if count == 1:
        return [flops]
    xs = [flop["x"] for flop in flops]
    ys = [flop["y"] for flop in flops]
    axis = "x" if max(xs) - min(xs) >= max(ys) - min(ys) else "y"
    ordered = sorted(flops, key=lambda flop: (flop[axis], flop["name"]))
    left_count = count // 2
    cut = round(len(ordered) * left_count / count)
    return split(ordered[:cut], left_count) + split(ordered[cut:], count - left_count)


def serpentine(flops, rows):
    """Order flops along horizontal bands, alternating direction, so that each hop is short."""
    if not flops:
        return []
    ys = [flop["y"] for flop in flops]
    low, high = min(ys), max(ys)
    band = max((high - low) / max(rows, 1), 1e-6)
    bands = {}
    for flop in flops:
        bands.setdefault(min(int((flop["y"] - low) / band), rows - 1), []).append(flop)
    ordered = []
    for index in sorted(bands):
        members = sorted(bands[index], key=lambda flop: (flop["x"], flop["name"]))
        ordered += members if index % 2 == 0 else members[::-1]
    return ordered


def stitch(args):
    plan = json.loads(Path(args.plan).read_text())
    flops = plan["flops"]
    placed = {}
    with open(args.places) as places:
        for row in csv.DictReader(places):
            placed[row["name"]] = (float(row["x"]), float(row["y"]))
    missing = [name for name in flops if name not in placed]
    if missing:
        sys.exit(f"scan_plan: {len(missing)} planned scan flops are not in the placed design, such as {missing[0]}")
    pins = json.loads(Path(args.floorplan).read_text())["pins"]
    scan_in = {pin["name"]: pin for pin in pins if pin["name"].startswith("scan_in[")}
    scan_out = {pin["name"]: pin for pin in pins if pin["name"].startswith("scan_out[")}

    trees = {}
    for name, flop in flops.items():
        x, y = placed[name]
        trees.setdefault(flop["tree"], []).append(dict(flop, name=name, x=x, y=y))

    # one chain for each rx tree, on the scan ports that the constraints time to that rx clock;
    # the core tree takes the rest
    for tree, index in RX_CHAINS.items():
        if len(trees.get(tree, [])) > args.max_length:
            sys.exit(f"scan_plan: the {tree} tree holds {len(trees[tree])} flops, more than one chain")
    core_count = args.chains - len(RX_CHAINS)
    if len(trees["core"]) > core_count * args.max_length:
        sys.exit(f"scan_plan: {core_count} chains of {args.max_length} cannot hold {len(trees['core'])} core flops")

    def order_chain(tree, group):
        rows = max(1, round(math.sqrt(len(group) / 8)))
        falling = serpentine([flop for flop in group if flop["falling"]], rows)
        rising = serpentine([flop for flop in group if not flop["falling"]], rows)
        order = falling + rising
        # the chain must not end on the first stage of a synchronizer
        if order[-1]["synchronizer"]:
            for index in range(len(order) - 2, -1, -1):
                if not order[index]["synchronizer"] and order[index]["falling"] == order[-1]["falling"]:
                    order.append(order.pop(index))
                    break
            else:
                sys.exit(f"scan_plan: every flop that could end a {tree} chain is a synchronizer stage")
        return {"tree": tree, "flops": order, "x": sum(flop["x"] for flop in order) / len(order)}

    chains = {}
    for tree, index in RX_CHAINS.items():
        chains[index] = order_chain(tree, trees[tree])
    core = sorted((order_chain("core", group) for group in split(trees["core"], core_count)),
                  key=lambda chain: chain["x"])
    free = sorted((index for index in range(args.chains) if index not in chains),
                  key=lambda index: scan_in[f"scan_in[{index}]"]["x"])
    for index, chain in zip(free, core):
        chains[index] = chain

    result = []
    with open(args.tcl, "w") as tcl:
        tcl.write("set scan_chains {\n")
        for index in range(args.chains):
            chain = chains[index]
            port_in = f"scan_in[{index}]"
            port_out = f"scan_out[{index}]"
            if port_in not in scan_in or port_out not in scan_out:
                sys.exit(f"scan_plan: {port_in} or {port_out} has no pin")
            names = [flop["name"] for flop in chain["flops"]]
            tcl.write(f"    {{{port_in} {port_out} {{\n")
            for name in names:
                tcl.write(f"        {{{name}}}\n")
            tcl.write("    }}\n")
            length = sum(math.dist((a["x"], a["y"]), (b["x"], b["y"])) for a, b in zip(chain["flops"], chain["flops"][1:]))
            result.append({"scan_in": port_in, "scan_out": port_out, "tree": chain["tree"], "flops": names,
                           "falling": sum(flop["falling"] for flop in chain["flops"]), "wire_um": round(length, 1)})
        tcl.write("}\n")
    Path(args.json).write_text(json.dumps(result, indent=0) + "\n")
    lengths = [len(chain["flops"]) for chain in result]
    per_tree = {tree: sum(chain["tree"] == tree for chain in result) for tree in sorted(trees)}
    print(f"scan_plan: {len(result)} chains of {min(lengths)} to {max(lengths)} flops;"
          f" {', '.join(f'{tree} {count}' for tree, count in per_tree.items())}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    swap_parser = commands.add_parser("swap")
    swap_parser.add_argument("--netlist", required=True)
    swap_parser.add_argument("--lef", nargs="+", required=True)
    swap_parser.add_argument("--json", required=True)
    swap_parser.add_argument("--tcl", required=True)
    stitch_parser = commands.add_parser("stitch")
    stitch_parser.add_argument("--plan", required=True)
    stitch_parser.add_argument("--places", required=True)
    stitch_parser.add_argument("--floorplan", required=True)
    stitch_parser.add_argument("--chains", type=int, required=True)
    stitch_parser.add_argument("--max-length", type=int, required=True)
    stitch_parser.add_argument("--json", required=True)
    stitch_parser.add_argument("--tcl", required=True)
    args = parser.parse_args()
    swap(args) if args.command == "swap" else stitch(args)


if __name__ == "__main__":
    main()
