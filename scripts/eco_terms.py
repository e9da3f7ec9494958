#!/usr/bin/env python3
"""Find the nets of a gate netlist that carry the terms of release 1.2's window change.

The netlist is simulated bit-parallel from its registers, with the sequence registers of the three request
sources and the window's head registers set to values around the window's edges and every other register
random. A net carries a term when it equals the term, or its complement, in every sample. The script prints
the nets found for each term, and whether the OR of each group of nets given with --union carries one.
"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, read_lef_masters  # noqa: E402

SAMPLES = 3000
MASK = (1 << SAMPLES) - 1
WIDTH = 1 << 64
SOURCES = {
    "a": "u_mcast_reparser.u_lane_a.msg_seq",
    "b": "u_mcast_reparser.u_lane_b.msg_seq",
    "r": "u_replay_reparser.out_seq",
}
SEQUENTIAL = ("DFF", "SDF", "ICG", "fakeram", "DHL", "DLL")


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        cells = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions[cell.group(1)] = pins
    return functions


def python_expression(function):
    # a tie cell's function is a bare constant, which stands for every sample
    if function.strip() in ("1", "1'b1"):
        return "MASK"
    expression = re.sub(r"!\s*(\w+)", r"(MASK ^ \1)", function)
    while "!(" in expression.replace(" ", ""):
        expression = re.sub(r"!\s*\(", "(MASK ^ ", expression, count=1)
    return expression.replace("*", "&").replace("+", "|")


class Simulator:
    def __init__(self, netlist, masters, functions, stored):
        self.netlist = netlist
        self.masters = masters
        self.functions = functions
        self.stored = stored
        self.values = {}
        self.compiled = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.values[current] = {"1'b1": MASK}.get(current, 0)
                stack.pop()
                continue
            instance, pin = driver
            master, pins = self.netlist.instances[instance]
            if master.startswith(SEQUENTIAL):
                stored = self.stored[instance]
                self.values[current] = (MASK ^ stored) if pin == "QN" else stored
                stack.pop()
                continue
            directions = self.masters[master]["pins"]
            inputs = {name: other for name, other in pins.items()
                      if other is not None and directions.get(name) == "INPUT"}
            missing = [other for other in inputs.values() if other not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(python_expression(self.functions[master][pin]), key[0], "eval")
            scope = {name: self.values[other] for name, other in inputs.items()}
            scope["MASK"] = MASK
            self.values[current] = eval(self.compiled[key], {}, scope) & MASK
            stack.pop()
        return self.values[net]


def bits(values, bit):
    word = 0
    for index, value in enumerate(values):
        if (value >> bit) & 1:
            word |= 1 << index
    return word


def term(predicate):
    word = 0
    for index in range(SAMPLES):
        if predicate(index):
            word |= 1 << index
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--union", nargs="+", action="append", default=[], help="nets whose OR is tested too")
    args = parser.parse_args()

    masters = read_lef_masters(args.lef)
    functions = read_functions(args.lib)
    netlist = Netlist(args.netlist)
    netlist.connect(masters)
    generator = random.Random(args.seed)

    # head one cycle old at the index stage, often with its low byte at the end of a block; the head at the
    # decision and the decided sequence within two laps of it
    index_head = []
    for _ in range(SAMPLES):
        head = generator.getrandbits(64)
        if generator.random() < 0.3:
            head = (head & ~0xFF) | generator.choice([253, 254, 255, 0, 1])
        index_head.append(head)

    def sequences():
        values = []
        for index in range(SAMPLES):
            pick = generator.random()
            if pick < 0.6:
                value = index_head[index] + generator.randint(-300, 800)
            elif pick < 0.75:
                value = index_head[index] + generator.choice([255, 256, 257, 258, 511, 512, 513, 767, 768])
            elif pick < 0.9:
                value = (index_head[index] + generator.randint(0, 520)) ^ (1 << generator.randint(8, 63))
            else:
                value = generator.getrandbits(64)
            values.append(value % WIDTH)
        return values

    sequence = {source: sequences() for source in SOURCES}
    head = [generator.getrandbits(64) for _ in range(SAMPLES)]
    decided = [(head[index] + generator.randint(-600, 600)) % WIDTH for index in range(SAMPLES)]
    registers = {name: sequence[source] for source, name in SOURCES.items()}
    registers["u_merge_window.index_head"] = index_head
    registers["u_merge_window.index_block_next"] = [((value >> 8) + 1) % (1 << 56) for value in index_head]
    registers["u_merge_window.head"] = head
    registers["u_merge_window.dec_seq"] = decided

    stored = {}
    for instance, (master, _) in netlist.instances.items():
        if not master.startswith(SEQUENTIAL):
            continue
        match = re.match(r"(.*)_(\d+)_$", instance)
        if match and match.group(1) in registers:
            stored[instance] = bits(registers[match.group(1)], int(match.group(2)))
        else:
            stored[instance] = generator.getrandbits(SAMPLES)
    simulator = Simulator(netlist, masters, functions, stored)

    terms = {}
    for source in SOURCES:
        values = sequence[source]
        terms[f"{source}: sequence bits 7:0 not below index head's"] = term(
            lambda i: (values[i] & 0xFF) >= (index_head[i] & 0xFF))
        terms[f"{source}: sequence bits 63:8 equal to the next block"] = term(
            lambda i: (values[i] >> 8) == ((index_head[i] >> 8) + 1) % (1 << 56))
        terms[f"{source}: in the window at the index stage"] = term(
            lambda i: 0 <= values[i] - index_head[i] < 256)
    terms["lap bit matches at the decision"] = term(
        lambda i: ((decided[i] >> 8) & 1) == (((head[i] >> 8) & 1) ^ int((decided[i] & 0xFF) < (head[i] & 0xFF))))

    # the window's nets: every net of the module's combinational logic between its registers
    candidates = [net for net, (instance, _) in netlist.drivers.items()
                  if not netlist.instances[instance][0].startswith(SEQUENTIAL)
                  and (instance.startswith("u_merge_window.") or re.match(r"^(_\d+_|rebuffer\d+|remap\d+)$", instance))]
    found = {name: [] for name in terms}
    for net in candidates:
        value = simulator.value(net)
        for name, wanted in terms.items():
            if value == wanted:
                found[name].append(net)
            elif value == MASK ^ wanted:
                found[name].append("!" + net)

    for group in args.union:
        value = 0
        for net in group:
            value |= simulator.value(net)
        carried = [name for name, wanted in terms.items() if value == wanted] + \
            ["not " + name for name, wanted in terms.items() if value == MASK ^ wanted]
        print(f"OR of {' '.join(group)}: {', '.join(carried) if carried else 'no term'}")

    missing = 0
    for name, nets in found.items():
        print(f"{name}: {', '.join(sorted(nets)) if nets else 'none'}")
        missing += not nets
    print(f"eco terms: {len(terms) - missing} of {len(terms)} terms carried by existing nets "
          f"({len(candidates)} nets simulated over {SAMPLES} samples)")


if __name__ == "__main__":
    main()
