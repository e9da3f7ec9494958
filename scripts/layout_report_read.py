"""Readers of layout_report.py. Each stops with InputError on anything that it cannot parse, so that a damaged
input never reads as a smaller figure."""

import csv
import gzip
import json
import re
import tomllib
from dataclasses import dataclass, field


class InputError(Exception):
    pass


@dataclass
class Net:
    name: str
    pins: list
    use: str = "SIGNAL"
    length: dict = field(default_factory=dict)
    vias: int = 0


@dataclass
class Layout:
    path: str
    units: int = 0
    die: tuple = None
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: list = field(default_factory=list)
    regions: list = field(default_factory=list)
    blockages: list = field(default_factory=list)


def _statements(lines, section, path):
    """Words of each statement of a DEF section, from '-' to ';', with the line number where it starts."""
    words, start = [], None
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            if stripped.split()[1] != section:
                raise InputError(f"{path}:{number}: '{stripped}' inside {section}")
            if words:
                raise InputError(f"{path}:{start}: statement without ';' at the end of {section}")
            return
        if not stripped:
            continue
        if not words:
            if not stripped.startswith("- "):
                raise InputError(f"{path}:{number}: expected '- ' in {section}: {stripped[:80]}")
            start = number
        words += stripped.split()
        if words[-1] == ";":
            yield start, words
            words = []
        elif words[-1].endswith(";") and not words[-1].startswith("("):
            words[-1] = words[-1][:-1]
            yield start, words
            words = []
    raise InputError(f"{path}: file ends inside {section}")


def _component(words, path, number):
    name, master = words[1].replace("\\", ""), words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            return name, (master, int(words[index + 2]), int(words[index + 3]), words[index + 5])
    return name, (master, None, None, None)


def _pin(words):
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            place = (int(words[index + 2]), int(words[index + 3]))
    return words[1].replace("\\", ""), (direction, place)


# routing keywords that take one argument and add no wire
_ROUTE_OPTIONS = {"MASK", "TAPERRULE", "STYLE"}
_ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def _net(words, path, number, routes):
    net = Net(words[1].replace("\\", ""), [])
    index, count = 2, len(words)
    while index < count and words[index] == "(":
        if words[index + 3] != ")":
            raise InputError(f"{path}:{number}: net {net.name}: pin not of the form ( INST PIN )")
        net.pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
        index += 4
    layer, last = None, None
    while index < count:
        word = words[index]
        if word == ";":
            return net
        if word == "+":
            keyword = words[index + 1]
            index += 2
            if keyword in _ROUTE_STARTS:
                layer, last = words[index], None
                index += 1
            elif keyword == "USE":
                net.use = words[index]
                index += 1
            else:
                while index < count and words[index] not in ("+", ";"):
                    index += 1
                layer = None
            continue
        if layer is None:
            raise InputError(f"{path}:{number}: net {net.name}: unexpected '{word}'")
        if word == "NEW":
            layer, last = words[index + 1], None
            index += 2
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3):
                raise InputError(f"{path}:{number}: net {net.name}: point ( {' '.join(values)} )")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and routes:
                net.length[layer] = net.length.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = end + 1
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                raise InputError(f"{path}:{number}: net {net.name}: RECT not of the form ( DX1 DY1 DX2 DY2 )")
            index += 7
        elif word == "VIRTUAL":
            last = None
            index += 1
        elif word == "TAPER":
            index += 1
        elif word in _ROUTE_OPTIONS:
            index += 2
        elif re.fullmatch(r"[A-Za-z_][\w\[\]\.]*", word):
            net.vias += 1
            index += 1
        else:
            raise InputError(f"{path}:{number}: net {net.name}: unparsed '{word}'")
    raise InputError(f"{path}:{number}: net {net.name} has no ';'")


def read_def(path, nets=True, routes=True):
    """Read a DEF. nets=False stops after the components, for the stage databases where only cells count."""
    layout = Layout(path)
    seen = set()
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                layout.units = int(words[3])
            elif head == "DIEAREA":
                layout.die = tuple(int(words[i]) for i in (2, 3, 6, 7))
            elif head == "REGIONS":
                for start, statement in _statements(lines, "REGIONS", path):
                    box = [int(word) for word in statement[2:] if re.fullmatch(r"-?\d+", word)][:4]
                    layout.regions.append((statement[1], box))
            elif head == "COMPONENTS":
                declared = int(words[1])
                for start, statement in _statements(lines, "COMPONENTS", path):
                    name, value = _component(statement, path, start)
                    layout.components[name] = value
                if len(layout.components) != declared:
                    raise InputError(f"{path}: {len(layout.components)} components read, {declared} declared")
                seen.add(head)
                if not nets:
                    break
            elif head == "PINS":
                for start, statement in _statements(lines, "PINS", path):
                    name, value = _pin(statement)
                    layout.pins[name] = value
                seen.add(head)
            elif head == "BLOCKAGES":
                for start, statement in _statements(lines, "BLOCKAGES", path):
                    text = " ".join(statement)
                    if "PLACEMENT" in text:
                        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                            layout.blockages.append([int(value) for value in box])
            elif head == "SPECIALNETS":
                for _ in _statements(lines, "SPECIALNETS", path):
                    pass
            elif head == "NETS":
                declared = int(words[1])
                for start, statement in _statements(lines, "NETS", path):
                    layout.nets.append(_net(statement, path, start, routes))
                if len(layout.nets) != declared:
                    raise InputError(f"{path}: {len(layout.nets)} nets read, {declared} declared")
                seen.add(head)
            elif head == "END" and len(words) > 1 and words[1] == "DESIGN":
                seen.add("END DESIGN")
    needed = {"COMPONENTS"} | ({"PINS", "NETS", "END DESIGN"} if nets else set())
    missing = needed - seen
    if missing:
        raise InputError(f"{path}: no {', '.join(sorted(missing))} (truncated or not a DEF)")
    if not layout.units or layout.die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    return layout


POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    """Per-instance power in watts: {instance: (cell, internal, switching, leakage)}."""
    table = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != POWER_COLUMNS:
            raise InputError(f"{path}: header {header} is not {POWER_COLUMNS}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(POWER_COLUMNS):
                raise InputError(f"{path}:{number}: {len(row)} columns, {len(POWER_COLUMNS)} expected")
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: a power that is not a number") from None
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f"{path}:{number}: {row[0]}: parts do not add up to the total")
            table[row[0]] = (row[1], internal, switching, leakage)
    if not table:
        raise InputError(f"{path}: no instances")
    return table


REPORT_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                  "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "wire_length_um", "vias"]


def read_report(path):
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: not JSON ({error})") from None
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures")
    missing = [name for name in REPORT_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: figures missing: {', '.join(missing)}")
    return report


def read_macro_power(path):
    """[power] macro_mw of a limits file: {master: mW}."""
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    table = limits.get("power", {}).get("macro_mw")
    if not isinstance(table, dict):
        raise InputError(f"{path}: no [power] macro_mw")
    return {master: float(value) for master, value in table.items()}


def read_clock_energy(path):
    """Internal energy of a Liberty cell's clock pin per rise and fall transition, in the library's units
    (pJ for a library in pF and V), with the cell name and leakage."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    units = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r"voltage_unit\s*:\s*\"?1V\"?", text)
    leakage = re.search(r"\bcell_leakage_power\s*:\s*([\d.eE+-]+)", text)
    leakage_unit = re.search(r"leakage_power_unit\s*:\s*\"?1(\w+)\"?", text)
    clock = re.search(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*clock\s*:\s*true", text)
    if not all((cell, units, voltage, leakage, leakage_unit, clock)):
        raise InputError(f"{path}: no cell, units, leakage or clock pin found")
    if units.groups() != ("1", "pf"):
        raise InputError(f"{path}: capacitance unit {units.groups()} is not 1 pF")
    start = clock.start()
    following = re.compile(r"\n\s*(pin|bus)\s*\(").search(text, clock.end())
    body = text[start:following.start() if following else len(text)]
    energy = {}
    for edge in ("rise_power", "fall_power"):
        table = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", body)
        if not table:
            raise InputError(f"{path}: clock pin {clock.group(1)} has no {edge}")
        values = {float(value) for value in table.group(1).split(",")}
        if len(values) != 1:
            raise InputError(f"{path}: {edge} of {clock.group(1)} depends on slew; a single value is expected")
        energy[edge] = values.pop()
    scale = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12}[leakage_unit.group(1)]
    return {"cell": cell.group(1), "pin": clock.group(1), "rise_pj": energy["rise_power"],
            "fall_pj": energy["fall_power"], "leakage_w": float(leakage.group(1)) * scale}


def read_netlist_cells(path):
    """Instance names and masters of a flat structural Verilog netlist."""
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\(")
    module_count = ends = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                module_count += 1
                continue
            if line.strip() == "endmodule":
                ends += 1
                continue
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if module_count != 1 or ends != 1:
        raise InputError(f"{path}: {module_count} modules and {ends} ends, where a flat netlist has one of each")
    if not cells:
        raise InputError(f"{path}: no cells")
    return cells
