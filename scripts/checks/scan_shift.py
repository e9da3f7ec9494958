#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist in the simulator and hold each scan output to it."""

import argparse
import json
import re
import sys
from pathlib import Path

from simulation import SimulationError, run, write_file_list

BENCH = Path(__file__).resolve().parents[2] / "tests" / "scan" / "scan_shift_tb.sv"
MARGIN_CYCLES = 64
INSTANCE = re.compile(r"^\s*(\w+?)_ASAP7_75t_(?:SL|L|R)\s+\\?(\S+)\s*\(", re.M)
def fail(message):
    print(f"scan shift: {message} FAIL")
    sys.exit(1)


def array(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitch's chain list (JSON)")
    parser.add_argument("--library", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        chains = json.loads(Path(args.chains).read_text())
        text = Path(args.netlist).read_text()
    except (OSError, ValueError) as error:
        fail(f"cannot read the inputs ({error})")

    # the kit's models cover RVT only, so LVT and SLVT cells take the RVT model of the same function; fill,
    # decap and tap cells have no model and no function
    masters = {name: master for master, name in INSTANCE.findall(text)}
    text = re.sub(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\([^;]*\);\n", "", text, flags=re.M)
    (work / "netlist.v").write_text(re.sub(r"_ASAP7_75t_(SL|L)(\s)", r"_ASAP7_75t_R\2", text))

    # latency and polarity of each chain, from its flops in stitch order
    latency, inverted, flops, scan_in, scan_out = [], [], [], [], []
    for index, chain in enumerate(chains):
        try:
            names = chain["flops"]
            scan_in.append(int(re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"]).group(1)))
            scan_out.append(int(re.fullmatch(r"scan_out\[(\d+)\]", chain["scan_out"]).group(1)))
        except (KeyError, TypeError, AttributeError):
            fail(f"chain {index} of {args.chains} does not parse")
        missing = [name for name in names if name not in masters]
        if not names or missing:
            fail(f"chain {index} has flops that the netlist lacks, such as {(missing or ['none'])[0]}")
        # a chain led by falling-edge flops moves its first bit half a cycle early
        falling_first = masters[names[0]].startswith("SDFL")
        latency.append(len(names) - (1 if falling_first else 0))
        # every flop drives the next one from QN
        inverted.append(len(names) % 2)
        flops.append(len(names))
    cycles = max(latency) + MARGIN_CYCLES
    (work / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CYCLES = {cycles};\n"
        f"localparam int SCAN_IN [CHAINS] = {array(scan_in)};\n"
        f"localparam int SCAN_OUT [CHAINS] = {array(scan_out)};\n"
        f"localparam int FLOPS [CHAINS] = {array(flops)};\n"
        f"localparam int LATENCY [CHAINS] = {array(latency)};\n"
        f"localparam bit INVERTED [CHAINS] = {array(inverted)};\n")

    file_list = write_file_list(work, [work / "netlist.v", BENCH], args.library, [work])
    try:
        output, summary = run(args.simulator, file_list, work, args.timeout,
                              r"^scan shift: (\d+) of (\d+) chains flushed$")
    except SimulationError as error:
        fail(str(error))
    for line in output.splitlines():
        if line.startswith("chain ") and not line.endswith("flushed"):
            print(line)
    flushed = int(summary.group(1))
    verdict = "PASS" if flushed == int(summary.group(2)) == len(chains) else "FAIL"
    print(f"scan shift: {flushed} of {len(chains)} chains flushed in {cycles} cycles of scan_clk,"
          f" longest chain {max(flops)} flops, {args.netlist} {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
