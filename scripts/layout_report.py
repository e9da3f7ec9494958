#!/usr/bin/env python3
"""Tables of a routed layout for a run record, as reStructuredText or CSV.

Cells take the units of scripts/placement_picture.py, so this runs in a Python with the klayout package."""

import argparse
import collections
import csv
import glob
import io
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import placement_picture as picture  # noqa: E402
from layout_report_read import (InputError, read_clock_energy, read_def, read_macro_power,  # noqa: E402
                                read_netlist_cells, read_power, read_report)

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_CELL = re.compile(r"^(clkbuf|clkload|memory_clock_buffer|u_clock_mux_)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
THRESHOLDS = [("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")]
WATT_TO_MW = 1e3
UNIT_LABELS = [label for label, _, _ in picture.UNITS]

# causes of added cells, by the instance names that the flow's commands give them
CAUSES = [
    ("clock tree", re.compile(r"^(clkbuf|clkload)")),
    ("memory clock buffers", re.compile(r"^memory_clock_buffer")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("lane delay", re.compile(r"^lane_delay")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("buffering", re.compile(r"^(rebuffer|split)\d+$")),
    ("rebuilt logic", re.compile(r"^remap\d+$")),
    ("electrical repair", re.compile(r"^(load_slew|max_cap|max_length|fanout|wire)\d+$")),
    ("spare cells", re.compile(r"^spare_\d+_")),
    ("tap and end cells", re.compile(r"^(TAP_|PHY_EDGE_ROW)")),
    ("fill", re.compile(r"^(FILLER|DECAP)")),
]
# tie cells copied by electrical repair keep the name of the net that they tie, with a number
TIE_COPY = ("electrical repair", re.compile(r"^TIE(HI|LO)"))
PHYSICAL_CAUSES = {"tap and end cells", "fill"}

# buses followed by name, each a driver test and a load test on (instance, pin, unit)
WINDOW_MACRO = re.compile(r"^u_merge_window\.u_win_(bank|meta)")
RING_MACRO = re.compile(r"^u_tcp_reassembly\.u_seg_mem")
NAMED_BUSES = [
    ("u_mcast_reparser to u_merge_window",
     lambda inst, pin, unit: unit == "u_mcast_reparser",
     lambda inst, pin, unit: unit == "u_merge_window"),
    ("u_replay_reparser to u_merge_window",
     lambda inst, pin, unit: unit == "u_replay_reparser",
     lambda inst, pin, unit: unit == "u_merge_window"),
    ("u_merge_window logic to u_win_bank and u_win_meta pins",
     lambda inst, pin, unit: unit == "u_merge_window" and not WINDOW_MACRO.match(inst),
     lambda inst, pin, unit: bool(WINDOW_MACRO.match(inst))),
    ("u_win_bank and u_win_meta rd_out to u_out_stage",
     lambda inst, pin, unit: bool(WINDOW_MACRO.match(inst)) and pin.startswith("rd_out"),
     lambda inst, pin, unit: unit == "u_out_stage"),
    ("u_tcp_reassembly logic to u_seg_mem pins",
     lambda inst, pin, unit: unit == "u_tcp_reassembly" and not RING_MACRO.match(inst),
     lambda inst, pin, unit: bool(RING_MACRO.match(inst))),
]
NAMED_PAIRS = {("u_mcast_reparser", "u_merge_window"), ("u_replay_reparser", "u_merge_window")}

WINDOW = "u_merge_window"
HOST_REGISTER_BUS = re.compile(r"^u_host_if\.reg_")
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK", "clk"}


class Table:
    def __init__(self, name, title, columns, rows, note=""):
        self.name, self.title, self.columns, self.rows, self.note = name, title, columns, rows, note


def mw(watts):
    return f"{watts * WATT_TO_MW:.3f}"


def um(value):
    return f"{value:,.0f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def threshold(master):
    for suffix, name in THRESHOLDS:
        if master.endswith(suffix):
            return name
    return "macro" if MACRO.match(master) else "other"


def register_prefix(name, unit):
    """Register name inside its unit without the bit and entry indices (u_x.slot_tag_12_ gives slot_tag)."""
    local = name[len(unit) + 1:] if name.startswith(unit + ".") else name
    return re.sub(r"(_copy\d+)?(_\d+_?)+$", "", local)


class Design:
    """A layout with its cells given units, and its nets with a driver and loads."""

    def __init__(self, layout, lef_files):
        self.layout = layout
        self.sizes, self.outputs = picture.read_lef(lef_files)
        unplaced = [name for name, (_, x, *_) in layout.components.items() if x is None]
        if unplaced:
            raise InputError(f"{layout.path}: {len(unplaced)} components are not placed ({', '.join(unplaced[:3])})")
        missing = sorted({master for master, *_ in layout.components.values() if master not in self.sizes})
        if missing:
            raise InputError(f"no LEF for {', '.join(missing[:5])}{' ...' if len(missing) > 5 else ''}")
        pins = {"components": layout.components,
                "nets": [[pin for pin in net.pins if pin[0] != "PIN"] for net in layout.nets]}
        self.unit_index = picture.assign_units(pins, self.outputs)
        self.scale = 1.0 / layout.units
        self.width = layout.die[2] * self.scale
        self.height = layout.die[3] * self.scale

        self.drivers, self.loads = [], []
        self.output_nets = collections.defaultdict(list)
        self.input_nets = collections.defaultdict(list)
        for index, net in enumerate(layout.nets):
            driver, loads = None, []
            for inst, pin in net.pins:
                if inst == "PIN":
                    if pin not in layout.pins:
                        raise InputError(f"net {net.name}: port {pin} is not among the PINS")
                    source = layout.pins[pin][0] == "INPUT"
                else:
                    if inst not in layout.components:
                        raise InputError(f"net {net.name}: instance {inst} is not among the COMPONENTS")
                    source = pin in self.outputs.get(layout.components[inst][0], ())
                if source and driver is None:
                    driver = (inst, pin)
                else:
                    loads.append((inst, pin))
            self.drivers.append(driver)
            self.loads.append(loads)
            if net.use == "CLOCK":
                continue
            if driver and driver[0] != "PIN":
                self.output_nets[driver[0]].append(index)
            for inst, pin in loads:
                if inst != "PIN" and pin not in SCAN_PINS | CLOCK_PINS:
                    self.input_nets[inst].append(index)

    def unit(self, name):
        if name == "PIN":
            return "ports"
        index = self.unit_index.get(name, picture.OTHER)
        return picture.UNITS[index][0]

    def master(self, name):
        return self.layout.components[name][0]

    def area(self, master):
        width, height = self.sizes[master]
        return width * height

    def centre(self, name):
        master, x, y, orient = self.layout.components[name]
        width, height = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x * self.scale + width / 2, y * self.scale + height / 2

    def place(self, endpoint):
        inst, pin = endpoint
        if inst == "PIN":
            x, y = self.layout.pins[pin][1]
            return x * self.scale, y * self.scale
        return self.centre(inst)

    def tile(self, point, columns, rows):
        column = min(columns - 1, max(0, int(point[0] / self.width * columns)))
        row = min(rows - 1, max(0, int(point[1] / self.height * rows)))
        return column, row


def centroid(points):
    points = list(points)
    if not points:
        return "-"
    return f"({sum(p[0] for p in points) / len(points):.1f}, {sum(p[1] for p in points) / len(points):.1f})"


# power

def power_tables(design, power, report, macro_mw, macro_libs):
    figures = report["figures"]
    components = design.layout.components
    missing = [name for name in power if name not in components]
    unpowered = [name for name in components if name not in power]
    if missing or unpowered:
        raise InputError(f"power table and DEF disagree: {len(missing)} instances only in the table "
                         f"({', '.join(missing[:3])}), {len(unpowered)} only in the DEF ({', '.join(unpowered[:3])})")

    totals = [sum(values[index] for values in power.values()) for index in (1, 2, 3)]
    for value, key in zip(totals, ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if abs(value * WATT_TO_MW - figures[key]) > 1e-6 * max(1.0, figures[key]):
            raise InputError(f"instances sum to {value * WATT_TO_MW:.6f} mW of {key}, the report gives "
                             f"{figures[key]:.6f} mW: the table and the report are not of one run")

    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_group = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_threshold = collections.defaultdict(lambda: [0, 0.0, 0.0])
    macros = []
    physical_power = 0.0
    for name, (cell, internal, switching, leakage) in power.items():
        if cell != design.master(name):
            raise InputError(f"{name} is {cell} in the power table and {design.master(name)} in the DEF")
        if PHYSICAL.match(cell):
            physical_power += internal + switching + leakage
            continue
        if MACRO.match(cell):
            group = "macros"
            macros.append((name, cell, internal, switching, leakage))
        elif CLOCK_CELL.match(name) or CLOCK_GATE.match(cell):
            group = "clock network"
        elif REGISTER.match(cell):
            group = "registers"
        else:
            group = "combinational"
        for table, key in ((by_unit, design.unit(name) if group != "macros" else "macros"), (by_group, group)):
            entry = table[key]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
        entry = by_threshold[threshold(cell)]
        entry[0] += 1
        entry[1] += design.area(cell)
        entry[2] += leakage

    macro_count = collections.Counter(cell for _, cell, *_ in macros)
    unknown = sorted(set(macro_count) - set(macro_mw))
    if unknown:
        raise InputError(f"[power] macro_mw names no power for {', '.join(unknown)}")
    added = sum(macro_mw[cell] * count for cell, count in macro_count.items())
    macro_liberty = sum(internal + switching + leakage for _, _, internal, switching, leakage in macros)
    instance_total = sum(totals)
    if abs(macro_liberty * WATT_TO_MW + added - figures["macro_power_mw"]) > 1e-6 * figures["macro_power_mw"]:
        raise InputError(f"macro_power_mw {figures['macro_power_mw']:.6f} is not the macros' Liberty power "
                         f"{macro_liberty * WATT_TO_MW:.6f} mW plus macro_mw {added:.3f} mW")
    if abs(instance_total * WATT_TO_MW + added - figures["power_mw"]) > 1e-6 * figures["power_mw"]:
        raise InputError(f"power_mw {figures['power_mw']:.6f} is not the instances' {instance_total * WATT_TO_MW:.6f}"
                         f" mW plus macro_mw {added:.3f} mW")

    def row(label, entry):
        return [label, f"{entry[0]:,}", mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(sum(entry[1:]))]

    columns = ["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW"]
    rows = [row(label, by_unit[label]) for label in UNIT_LABELS + ["macros"] if label in by_unit]
    rows.append(row("instances (power table)", [len(power) - sum(1 for v in power.values() if PHYSICAL.match(v[0])),
                                                *totals]))
    rows.append(["macro_mw of the limits", f"{sum(macro_count.values())}", "", "", "", f"{added:.3f}"])
    rows.append(["power_mw of the report", "", "", "", "", f"{figures['power_mw']:.3f}"])
    tables = [Table("power_units", "Power by unit, with the macros on a line of their own", columns, rows,
                    f"Fill and tap cells carry {mw(physical_power)} mW.")]

    report_keys = {"clock network": "clock_power_mw", "registers": "sequential_power_mw",
                   "combinational": "combinational_power_mw", "macros": "macro_power_mw"}
    rows = []
    for group in ("clock network", "registers", "combinational", "macros"):
        rows.append(row(group, by_group[group]) + [f"{figures[report_keys[group]]:.3f}"])
    cells = [by_group[group] for group in ("clock network", "registers", "combinational")]
    standard = [sum(entry[index] for entry in cells) for index in range(4)]
    rows.append(row("standard cells", standard) + [f"{figures['power_mw'] - figures['macro_power_mw']:.3f}"])
    tables.append(Table("power_groups", "Power by group", ["group"] + columns[1:] + ["report mW"], rows,
                        "The report's macro figure holds macro_mw as well. Its standard-cell figure is "
                        "power_mw less macro_power_mw."))

    rows = []
    leakage_total = sum(entry[2] for entry in by_threshold.values())
    for name in ("RVT", "LVT", "SLVT", "other", "macro"):
        if name in by_threshold:
            entry = by_threshold[name]
            rows.append([name, f"{entry[0]:,}", f"{entry[1]:,.1f}", mw(entry[2]), share(entry[2], leakage_total)])
    tables.append(Table("power_leakage", "Leakage by threshold voltage",
                        ["threshold", "cells", "area um2", "leakage mW", "share"], rows))

    energy = {}
    for path in macro_libs:
        entry = read_clock_energy(path)
        energy[entry["cell"]] = entry
    rows = []
    for name, cell, internal, switching, leakage in sorted(macros):
        if cell not in energy:
            raise InputError(f"no Liberty among --macro-lib for {cell}")
        entry = energy[cell]
        clock_pj = entry["rise_pj"] + entry["fall_pj"]
        period = clock_pj * 1e-3 / internal if internal else float("nan")
        rows.append([name, cell, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage),
                     f"{period:.4f}"])
    rows.append(["all macros", f"{len(macros)}", mw(sum(m[2] for m in macros)), mw(sum(m[3] for m in macros)),
                 mw(sum(m[4] for m in macros)), mw(macro_liberty), ""])
    notes = [f"The {entry['pin']} pin of {cell} takes {entry['rise_pj']} pJ a rising and {entry['fall_pj']} pJ a "
             f"falling transition, and the cell leaks {entry['leakage_w'] * 1e6:.1f} uW." for cell, entry in
             sorted(energy.items())]
    notes.append("The period is that at which two clock transitions a cycle give the macro's internal power, so a "
                 "macro with no other activity shows the workload's clock period.")
    tables.append(Table("power_macros", "Macros (Liberty power of the power table)",
                        ["instance", "master", "internal mW", "switching mW", "leakage mW", "total mW",
                         "period ns"], rows, " ".join(notes)))
    summary = [
        ["macros, Liberty power", mw(macro_liberty)],
        ["macro_mw of the limits", f"{added:.3f}"],
        ["macro_power_mw of the report", f"{figures['macro_power_mw']:.3f}"],
        ["standard cells", mw(instance_total - macro_liberty)],
        ["power_mw of the report", f"{figures['power_mw']:.3f}"],
    ]
    tables.append(Table("power_split", "Macro and standard-cell power", ["figure", "mW"], summary))
    return tables


# wire length

def wire_tables(design, report):
    figures = report["figures"]
    nets = design.layout.nets
    scale = design.scale
    total = sum(sum(net.length.values()) for net in nets) * scale
    vias = sum(net.vias for net in nets)
    if abs(total - figures["wire_length_um"]) > 1e-4 * figures["wire_length_um"]:
        raise InputError(f"the DEF holds {total:,.1f} um of routed wire and the report {figures['wire_length_um']:,.1f}"
                         " um: the DEF is not the layout of the report, or a route was not read")

    def net_length(index):
        return sum(nets[index].length.values()) * scale

    def repeated(index, source):
        """Length of a net with the nets beyond the buffers and inverters that it feeds outside its unit."""
        length, pending, seen = 0.0, [index], {index}
        while pending:
            current = pending.pop()
            length += net_length(current)
            for inst, pin in design.loads[current]:
                if inst == "PIN" or not REPEATER.match(design.master(inst)) or design.unit(inst) == source:
                    continue
                for following in design.output_nets[inst]:
                    if following not in seen:
                        seen.add(following)
                        pending.append(following)
        return length

    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    pairs = collections.defaultdict(lambda: [0, 0.0, 0.0])
    named = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for index, net in enumerate(nets):
        length = net_length(index)
        driver = design.drivers[index]
        source = design.unit(driver[0]) if driver else "no driver"
        entry = by_unit[source]
        entry[0] += 1
        if net.use == "CLOCK":
            entry[3] += length
            continue
        loads = [(inst, pin, design.unit(inst)) for inst, pin in design.loads[index] if pin not in SCAN_PINS]
        others = collections.Counter(unit for _, _, unit in loads if unit != source)
        chain = repeated(index, source) if others else length
        if others:
            entry[2] += length
            count = sum(others.values())
            for unit, number in others.items():
                pair = pairs[(source, unit)]
                pair[0] += 1
                pair[1] += length * number / count
                pair[2] += chain * number / count
        else:
            entry[1] += length
        if driver:
            driver_entry = (driver[0], driver[1], source)
            for name, driver_test, load_test in NAMED_BUSES:
                if driver_test(*driver_entry):
                    hits = [load for load in loads if load_test(*load)]
                    if hits:
                        bus = named[name]
                        bus[0] += 1
                        bus[1] += length
                        bus[2] += len(hits)
                        bus[3] += chain

    columns = ["unit", "nets", "within unit um", "to other units um", "clock um", "total um", "share"]
    rows = []
    for label in UNIT_LABELS + ["ports", "no driver"]:
        if label in by_unit:
            entry = by_unit[label]
            rows.append([label, f"{entry[0]:,}", um(entry[1]), um(entry[2]), um(entry[3]), um(sum(entry[1:])),
                         share(sum(entry[1:]), total)])
    sums = [sum(entry[index] for entry in by_unit.values()) for index in range(4)]
    rows.append(["all nets", f"{sums[0]:,}", um(sums[1]), um(sums[2]), um(sums[3]), um(sum(sums[1:])), "100%"])
    tables = [Table("wire_units", "Routed wire length by the unit of the driver", columns, rows,
                    "A net whose functional loads (scan pins aside) lie in another unit counts as a bus.")]

    layers = collections.defaultdict(float)
    for net in nets:
        for layer, length in net.length.items():
            layers[layer] += length * scale
    rows = []
    for layer in sorted(set(layers) | {key[len("wire_length_"):-3] for key in figures
                                        if re.fullmatch(r"wire_length_\w+_um", key)}, key=lambda n: (len(n), n)):
        reported = figures.get(f"wire_length_{layer}_um")
        rows.append([layer, f"{layers.get(layer, 0.0):,.3f}", "-" if reported is None else f"{reported:,.3f}"])
    rows.append(["all layers", f"{total:,.3f}", f"{figures['wire_length_um']:,.3f}"])
    rows.append(["vias", f"{vias:,}", f"{figures['vias']:,.0f}"])
    tables.append(Table("wire_layers", "Routed wire length by layer, DEF against the report",
                        ["layer", "DEF um", "report um"], rows))

    rows = []
    for name, _, _ in NAMED_BUSES:
        nets_count, length, pins, chain = named[name]
        rows.append([name, f"{nets_count:,}", f"{pins:,}", um(length),
                     f"{length / nets_count:.1f}" if nets_count else "-", um(chain)])
    tables.append(Table("wire_buses", "Named buses (whole length of each net that reaches the loads)",
                        ["bus", "nets", "load pins", "wire um", "um a net", "with repeaters um"], rows,
                        "With repeaters, the nets beyond the buffers and inverters of the load's unit are added."))

    others = sorted(((key, value) for key, value in pairs.items() if key not in NAMED_PAIRS),
                    key=lambda item: -item[1][1])
    rows = [[f"{source} to {load}", f"{value[0]:,}", um(value[1]), um(value[2])]
            for (source, load), value in others[:10]]
    rows.append([f"all {len(pairs)} pairs", f"{sum(value[0] for value in pairs.values()):,}",
                 um(sum(value[1] for value in pairs.values())), um(sum(value[2] for value in pairs.values()))])
    tables.append(Table("wire_pairs", "Largest other buses between units",
                        ["driver unit to load unit", "nets", "wire um", "with repeaters um"], rows,
                        "A net with loads in several other units shares its length among them by load count."))
    return tables


# added cells

def cause_of(name, master):
    for cause, pattern in CAUSES:
        if pattern.match(name):
            return cause
    if TIE_COPY[1].match(master):
        return TIE_COPY[0]
    return "other"


def cell_tables(design, synthesized, stages, columns, rows_count):
    components = design.layout.components
    stage_cells = []
    for name, path in stages:
        stage_cells.append((name, set(read_def(path, nets=False).components)))
    added = [name for name in components if name not in synthesized]
    removed = [name for name in synthesized if name not in components]

    def first_stage(name):
        for stage, cells in stage_cells:
            if name in cells:
                return stage
        return "final"

    def last_stage(name):
        for stage, cells in stage_cells:
            if name not in cells:
                return stage
        return "final"

    stage_names = [name for name, _ in stages] + ["final"]
    by_cause = collections.defaultdict(lambda: collections.Counter())
    area = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.Counter())
    grid = collections.Counter()
    hold_grid = collections.Counter()
    stage_area = collections.Counter()
    others = []
    for name in added:
        master = design.master(name)
        cause = cause_of(name, master)
        if cause == "other":
            others.append(name)
        stage = first_stage(name)
        by_cause[cause][stage] += 1
        area[cause] += design.area(master)
        if cause in PHYSICAL_CAUSES:
            continue
        stage_area[stage] += design.area(master)
        by_unit[design.unit(name)][cause] += 1
        tile = design.tile(design.centre(name), columns, rows_count)
        grid[tile] += 1
        if cause == "hold repair":
            hold_grid[tile] += 1

    causes = [cause for cause, _ in CAUSES] + ["other"]
    used_stages = [stage for stage in stage_names if any(by_cause[cause][stage] for cause in causes)]
    rows = []
    for cause in causes:
        if by_cause[cause]:
            counts = by_cause[cause]
            rows.append([cause, f"{sum(counts.values()):,}", f"{area[cause]:,.1f}"]
                        + [f"{counts[stage]:,}" if counts[stage] else "" for stage in used_stages])
    logic = [cause for cause in causes if cause not in PHYSICAL_CAUSES and by_cause[cause]]
    rows.append(["added logic cells", f"{sum(sum(by_cause[c].values()) for c in logic):,}",
                 f"{sum(area[c] for c in logic):,.1f}"]
                + [f"{sum(by_cause[c][stage] for c in logic):,}" for stage in used_stages])
    rows.append(["their area um2", "", f"{sum(stage_area.values()):,.1f}"]
                + [f"{stage_area[stage]:,.1f}" for stage in used_stages])
    note = f"Unclassified cells include {', '.join(others[:5])}." if others else ""
    tables = [Table("cells_added", "Cells added after synthesis, by cause and by the first stage that holds them",
                    ["cause", "cells", "area um2"] + used_stages, rows, note)]

    removed_by_stage = collections.Counter(last_stage(name) for name in removed)
    removed_area = collections.defaultdict(float)
    for name in removed:
        if synthesized[name] not in design.sizes:
            raise InputError(f"no LEF for {synthesized[name]} of the synthesized netlist")
        removed_area[last_stage(name)] += design.area(synthesized[name])
    resized = sum(1 for name, master in synthesized.items() if name in components and components[name][0] != master)
    rows = [[stage, f"{removed_by_stage[stage]:,}", f"{removed_area[stage]:,.1f}"]
            for stage in stage_names if removed_by_stage[stage]]
    rows.append(["all stages", f"{len(removed):,}", f"{sum(removed_area.values()):,.1f}"])
    kept = len(synthesized) - len(removed)
    logic_added = sum(sum(by_cause[c].values()) for c in logic)
    tables.append(Table("cells_removed", "Synthesized cells removed, by the stage whose DEF first lacks them",
                        ["stage", "cells", "area um2"], rows,
                        f"Of {len(synthesized):,} synthesized instances {kept:,} are kept, {resized:,} of them "
                        f"with another master, and {logic_added:,} logic cells were added, which makes the "
                        f"{kept + logic_added:,} logic instances of the final DEF."))

    rows = []
    for label in UNIT_LABELS:
        if by_unit[label]:
            rows.append([label, f"{sum(by_unit[label].values()):,}"] + [f"{by_unit[label][c]:,}" for c in logic])
    tables.append(Table("cells_units", "Added logic cells by unit", ["unit", "cells"] + logic, rows))

    for name, counts, title in (("cells_grid", grid, "all added logic cells"),
                                ("cells_grid_hold", hold_grid, "hold buffers")):
        tables.append(grid_table(name, f"Where they sit: {title} per tile", design, counts, columns, rows_count,
                                 lambda value: f"{value:,}"))
    return tables


def grid_table(name, title, design, values, columns, rows_count, text):
    width = design.width / columns
    height = design.height / rows_count
    header = ["y um \\ x um"] + [f"{index * width:.0f}-{(index + 1) * width:.0f}" for index in range(columns)]
    rows = []
    for row in reversed(range(rows_count)):
        rows.append([f"{row * height:.0f}-{(row + 1) * height:.0f}"]
                    + [text(values.get((column, row), 0)) for column in range(columns)])
    return Table(name, title, header, rows, "North is at the top.")


# placement of the window's registers

def window_tables(design, early, columns, rows_count, west_fraction):
    components = design.layout.components
    groups = collections.defaultdict(list)
    for name, (master, *_) in components.items():
        if design.unit(name) == WINDOW and REGISTER.match(master) and name.startswith(WINDOW + "."):
            groups[register_prefix(name, WINDOW)].append(name)
    if not groups:
        raise InputError(f"no registers of {WINDOW} in the DEF")
    west = design.width * west_fraction

    rows, small, west_groups = [], [], []
    for group, names in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
        places = [design.centre(name) for name in names]
        early_places = [early.centre(name) for name in names if name in early.layout.components]
        inside = sum(1 for x, _ in places if x < west)
        if sum(x for x, _ in places) / len(places) < west:
            west_groups.append(group)
        if len(names) < 8:
            small.append((len(names), inside))
            continue
        rows.append([group, f"{len(names):,}", centroid(places), share(inside, len(names)), centroid(early_places)])
    if small:
        count = sum(number for number, _ in small)
        rows.append([f"{len(small)} groups of under 8", f"{count:,}", "", share(sum(i for _, i in small), count), ""])
    tables = [Table("window_groups", f"{WINDOW} registers by name, final and first global placement",
                    ["group", "registers", "centroid um", f"west of x {west:.0f} um", "centroid, first placement"],
                    rows)]

    members = {name for group in west_groups for name in groups[group]}
    rows = []
    for group in west_groups + ["all west groups"]:
        registers = groups.get(group, sorted(members))
        fan_in, fan_out, gates = cone_endpoints(design, registers)
        cells = [group, f"{len(registers):,}"]
        for endpoints in (fan_in, fan_out):
            outside = [endpoint for endpoint in endpoints if endpoint[0] not in members]
            cells += [f"{len(endpoints) - len(outside):,}", f"{len(outside):,}",
                      centroid(design.place(endpoint) for endpoint in outside)]
        cells += [f"{len(gates):,}", centroid(design.centre(gate) for gate in gates)]
        rows.append(cells)
    tables.append(Table("window_cones", "West groups: registers, ports and macro pins reached through logic",
                        ["group", "registers", "inputs from west groups", "inputs from elsewhere", "their centroid um",
                         "outputs to west groups", "outputs to elsewhere", "their centroid um", "gates",
                         "gate centroid um"], rows,
                        "Each cone runs through combinational cells to the next register, clock gate, macro pin "
                        "or port. Scan and clock pins are left out."))

    fan_in, fan_out, _ = cone_endpoints(design, sorted(members))
    classes = collections.defaultdict(lambda: ([], []))
    for side, endpoints in enumerate((fan_in, fan_out)):
        for endpoint in endpoints:
            if endpoint[0] not in members:
                classes[endpoint_class(design, endpoint)][side].append(design.place(endpoint))
    rows = []
    for key, (inputs, outputs) in sorted(classes.items(), key=lambda item: -len(item[1][0]) - len(item[1][1])):
        rows.append([key, f"{len(inputs):,}", centroid(inputs), f"{len(outputs):,}", centroid(outputs)])
    tables.append(Table("window_links", "All west groups: what their cones reach outside them",
                        ["reached", "inputs from", "centroid um", "outputs to", "centroid um"], rows))

    rows = []
    for label, layout_design in (("final", design), ("first global placement", early)):
        cluster, total_cells, area, total_area, inside_nets, crossing, external = west_cut(layout_design, west)
        rows.append([label, f"{cluster:,} of {total_cells:,}", f"{area:,.1f} of {total_area:,.1f}",
                     f"{inside_nets:,}", f"{crossing:,}", f"{len(external):,}", centroid(external)])
    tables.append(Table("window_cut", f"{WINDOW} cells west of x {west:.0f} um as a cluster",
                        ["layout", "cells", "area um2", "nets among them", "nets that leave", "pins outside",
                         "their centroid um"], rows, "Scan and clock pins are left out."))

    tables.append(density_table(design, columns, rows_count))
    return tables


def west_cut(design, west):
    """The window's standard cells west of a line, and the nets that join them to the rest."""
    components = design.layout.components
    window_cells = [name for name in components
                    if design.unit(name) == WINDOW and not MACRO.match(design.master(name))]
    cluster = {name for name in window_cells if design.centre(name)[0] < west}
    inside_nets = crossing = 0
    external = []
    for net in design.layout.nets:
        if net.use == "CLOCK":
            continue
        pins = [(inst, pin) for inst, pin in net.pins if pin not in SCAN_PINS | CLOCK_PINS]
        held = [inst in cluster for inst, _ in pins]
        if not any(held):
            continue
        if all(held):
            inside_nets += 1
            continue
        crossing += 1
        external.extend(design.place((inst, pin)) for inst, pin in pins if inst not in cluster)
    area = sum(design.area(design.master(name)) for name in cluster)
    total_area = sum(design.area(design.master(name)) for name in window_cells)
    return len(cluster), len(window_cells), area, total_area, inside_nets, crossing, external


def density_table(design, columns, rows_count):
    used = collections.defaultdict(float)
    blocked = collections.defaultdict(float)
    width = design.width / columns
    height = design.height / rows_count
    boxes = [[value * design.scale for value in box] for box in design.layout.blockages]
    for name, (master, x, y, orient) in design.layout.components.items():
        if picture.NOT_DRAWN.match(name):
            continue
        size_x, size_y = design.sizes[master]
        if MACRO.match(master):
            boxes.append([x * design.scale, y * design.scale, x * design.scale + size_x, y * design.scale + size_y])
        else:
            used[design.tile(design.centre(name), columns, rows_count)] += size_x * size_y
    for left, bottom, right, top in boxes:
        for column in range(columns):
            for row in range(rows_count):
                overlap_x = min((column + 1) * width, right) - max(column * width, left)
                overlap_y = min((row + 1) * height, top) - max(row * height, bottom)
                if overlap_x > 0 and overlap_y > 0:
                    blocked[(column, row)] += overlap_x * overlap_y
    density = {tile: used[tile] / (width * height - blocked[tile]) for tile in used
               if width * height - blocked[tile] > 1.0}
    return grid_table("window_density", "Standard-cell area over the area that macros and keep-outs leave, per tile",
                      design, density, columns, rows_count, lambda value: f"{value:.2f}")


def cone_endpoints(design, registers):
    """Registers, macro pins and ports that the registers reach through combinational cells, backwards from
    their inputs and forwards from their outputs (scan and clock pins left out), and the gates on the way."""
    components = design.layout.components

    def boundary(inst):
        return inst == "PIN" or bool(REGISTER.match(components[inst][0]) or MACRO.match(components[inst][0])
                                     or CLOCK_GATE.match(components[inst][0]))

    fan_in, fan_out, gates = set(), set(), set()
    pending = [net for name in registers for net in design.input_nets[name]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.drivers[net]
        if driver is None:
            continue
        if boundary(driver[0]):
            fan_in.add(driver)
        elif driver[0] not in gates:
            gates.add(driver[0])
            pending.extend(design.input_nets[driver[0]])
    pending = [net for name in registers for net in design.output_nets[name]]
    seen = set()
    forward = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design.loads[net]:
            if pin in SCAN_PINS | CLOCK_PINS:
                continue
            if boundary(inst):
                fan_out.add((inst, pin))
            elif inst not in forward:
                forward.add(inst)
                pending.extend(design.output_nets[inst])
    def instance(endpoints):
        return {(inst, pin) if inst == "PIN" else (inst, "") for inst, pin in endpoints}

    return instance(fan_in), instance(fan_out), gates | forward


def endpoint_class(design, endpoint):
    inst, pin = endpoint
    if inst == "PIN":
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    if WINDOW_MACRO.match(inst):
        return "window macros"
    if HOST_REGISTER_BUS.match(inst):
        return "host_if register bus"
    unit = design.unit(inst)
    if unit == WINDOW:
        return f"window {register_prefix(inst, WINDOW)}"
    return unit


# output

def rst(tables):
    out = io.StringIO()
    for table in tables:
        out.write(f"{table.title}\n{'-' * len(table.title)}\n\n")
        cells = [table.columns] + table.rows
        widths = [max(len(str(row[index])) if index < len(row) else 0 for row in cells)
                  for index in range(len(table.columns))]
        widths = [max(1, width) for width in widths]
        rule = " ".join("=" * width for width in widths)
        out.write(rule + "\n")
        out.write(" ".join(str(cell).ljust(width) for cell, width in zip(table.columns, widths)).rstrip() + "\n")
        out.write(rule + "\n")
        for row in table.rows:
            texts = [str(cell) for cell in row]
            if not texts[0]:
                texts[0] = "\\"
            out.write(" ".join(text.ljust(width) for text, width in zip(texts, widths)).rstrip() + "\n")
        out.write(rule + "\n\n")
        if table.note:
            out.write(f"{table.note}\n\n")
    return out.getvalue()


def write_csv(tables, folder):
    os.makedirs(folder, exist_ok=True)
    for table in tables:
        with open(os.path.join(folder, f"{table.name}.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(table.columns)
            for row in table.rows:
                writer.writerow([cell.replace(",", "") if re.fullmatch(r"-?[\d,]+(\.\d+)?", str(cell)) else cell
                                 for cell in row])


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the layout")
    parser.add_argument("--power", help="per-instance power table of the sign-off (power/instances.tsv)")
    parser.add_argument("--report", help="report.json of the same sign-off run")
    parser.add_argument("--limits", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                         "signoff", "moraine_mrg.limits.toml"))
    parser.add_argument("--macro-lib", nargs="+", help="Liberty of each macro (default: the kit's NLDM folder)")
    parser.add_argument("--lef", nargs="+", help="LEF files (default: every LEF of the kit's asap7 platform)")
    parser.add_argument("--netlist", help="synthesized netlist, for the added cells")
    parser.add_argument("--stage", nargs="+", default=[], metavar="NAME=DEF",
                        help="DEF of each stage after synthesis, in flow order, for the stage that added a cell")
    parser.add_argument("--early-def", help="DEF of the first global placement, for the window's registers")
    parser.add_argument("--parts", default="power,wires,cells,window")
    parser.add_argument("--grid", default="8x4", help="tiles of the die, COLUMNSxROWS")
    parser.add_argument("--west", type=float, default=1 / 3, help="share of the die width counted as west")
    parser.add_argument("--format", choices=("rst", "csv"), default="rst")
    parser.add_argument("--out", help="file for rst (default: standard output), folder for csv")
    args = parser.parse_args()

    parts = [part.strip() for part in args.parts.split(",") if part.strip()]
    needed = {"power": ["power", "report"], "wires": ["report"], "cells": ["netlist"], "window": ["early_def"]}
    unknown = [part for part in parts if part not in needed]
    if unknown:
        parser.error(f"unknown parts: {', '.join(unknown)}")
    for part in parts:
        for option in needed[part]:
            if getattr(args, option) is None:
                parser.error(f"part {part} needs --{option.replace('_', '-')}")
    match = re.fullmatch(r"(\d+)x(\d+)", args.grid)
    if not match:
        parser.error("--grid takes COLUMNSxROWS, such as 8x4")
    columns, rows_count = int(match.group(1)), int(match.group(2))
    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        if not name or not path:
            parser.error(f"--stage takes NAME=DEF, not {item}")
        stages.append((name, path))
    if args.format == "csv" and not args.out:
        parser.error("--format csv needs --out FOLDER")

    try:
        lef_files = args.lef or sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
        if not lef_files:
            raise InputError("no LEF files: give --lef or set FLOW_HOME")
        for path in [args.def_file, args.power, args.report, args.netlist, args.early_def] + [p for _, p in stages]:
            if path and not os.path.isfile(path):
                raise InputError(f"{path}: no such file")
        design = Design(read_def(args.def_file), lef_files)
        report = read_report(args.report) if args.report else None
        tables = []
        if "power" in parts:
            masters = sorted({master for master, *_ in design.layout.components.values() if MACRO.match(master)})
            macro_libs = args.macro_lib or [os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM",
                                                         f"{master}.lib") for master in masters]
            tables += power_tables(design, read_power(args.power), report, read_macro_power(args.limits),
                                   macro_libs)
        if "wires" in parts:
            tables += wire_tables(design, report)
        if "cells" in parts:
            tables += cell_tables(design, read_netlist_cells(args.netlist), stages, columns, rows_count)
        if "window" in parts:
            early = Design(read_def(args.early_def, routes=False), lef_files)
            tables += window_tables(design, early, columns, rows_count, args.west)
    except (InputError, OSError) as error:
        sys.exit(f"layout report: {error}")

    if args.format == "csv":
        write_csv(tables, args.out)
    elif args.out:
        with open(args.out, "w") as handle:
            handle.write(rst(tables))
    else:
        sys.stdout.write(rst(tables))


if __name__ == "__main__":
    main()
