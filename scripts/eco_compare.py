#!/usr/bin/env python3
"""Compare a metal-only ECO's DEF with the DEF it started from, net by net."""

import argparse
import collections
import re
import sys
from pathlib import Path

SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS",
            "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS")
SECTION_START = re.compile(r"^(%s)\s+\d+\s*;" % "|".join(SECTIONS))
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
# statements of these sections have no name of their own
UNNAMED = ("BLOCKAGES", "SLOTS", "FILLS")
TOKEN = re.compile(r"\(|\)|[^\s()]+")
SHOWN = 20


class DefError(Exception):
    pass


def read_def(path):
    """Header lines and each section's statements by name, the statements with their spacing made single."""
    header = []
    sections = {}
    with open(path) as text:
        lines = iter(text)
        for line in lines:
            found = SECTION_START.match(line)
            if not found:
                if line.strip() and not line.lstrip().startswith("#") and not line.startswith("END DESIGN"):
                    header.append(" ".join(line.split()))
                continue
            name = found.group(1)
            body = []
            for line in lines:
                if line.startswith(f"END {name}"):
                    break
                body.append(line)
            else:
                raise DefError(f"{path}: {name} has no END")
            statements = {}
            for statement in "".join(body).split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] != "-" or len(words) < 2:
                    raise DefError(f"{path}: unread statement in {name}: {' '.join(words[:8])}")
                if name == "GROUPS":
                    # a group's members are a set, and a DEF read and written again lists them in reverse
                    members = words.index("+") if "+" in words else len(words)
                    words = words[:2] + sorted(words[2:members]) + words[members:]
                key = " ".join(words) if name in UNNAMED else words[1]
                while name in UNNAMED and key in statements:
                    key += " again"
                if key in statements:
                    raise DefError(f"{path}: {name} holds {key} twice")
                statements[key] = " ".join(words)
            sections[name] = statements
    if "NETS" not in sections or "COMPONENTS" not in sections:
        raise DefError(f"{path}: no NETS or COMPONENTS section")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", "\n".join(header), re.M)
    if not units:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    return header, sections, int(units.group(1))


def read_layers(lef_paths, def_vias):
    """Layer types, and the bottom, cut and top layer of each via, from the LEF and the DEF's own vias."""
    types = {}
    vias = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, kind in re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\S+)\s*;", text, re.M):
            types[name] = kind
        for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1", text, re.M | re.S):
            vias[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
    for name, statement in def_vias.items():
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        vias[name] = list(found.groups()) if found else re.findall(r"\+ RECT (\S+)", statement)
    stacks = {}
    for name, layers in vias.items():
        cuts = [layer for layer in layers if types.get(layer) == "CUT"]
        metals = sorted({layer for layer in layers if types.get(layer) == "ROUTING"}, key=list(types).index)
        if len(cuts) < 1 or len(metals) != 2:
            raise DefError(f"via {name} has no cut between two routing layers ({' '.join(layers)})")
        stacks[name] = (metals[0], cuts[0], metals[1])
    return stacks


def net_parts(statement):
    """Pins, other properties and the wiring words of a net's statement."""
    words = TOKEN.findall(statement)
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        pins.append(" ".join(words[index + 1:end]))
        index = end + 1
    properties = []
    wiring = []
    while index < len(words):
        if words[index] != "+":
            raise DefError(f"unread words in net {words[1]}: {' '.join(words[index:index + 6])}")
        end = index + 1
        while end < len(words) and words[end] != "+":
            end += 1
        if words[index + 1] in WIRING:
            wiring.append(words[index + 1:end])
        else:
            properties.append(" ".join(words[index + 1:end]))
        index = end
    return sorted(pins), sorted(properties), wiring


def shapes(name, wiring, stacks):
    """Segments, patches and vias of a net's wiring, each once for every time it is drawn."""
    found = collections.Counter()
    for words in wiring:
        paths = []
        for word in words[1:]:
            if word == "NEW" or not paths:
                paths.append([])
            if word != "NEW":
                paths[-1].append(word)
        for path in paths:
            layer = path[0]
            index = 1
            last = None
            while index < len(path):
                word = path[index]
                if word in ("TAPER", "MASK"):
                    index += 1 if word == "TAPER" else 2
                elif word in ("TAPERRULE", "STYLE"):
                    index += 2
                elif word == "(":
                    end = path.index(")", index)
                    values = path[index + 1:end]
                    if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                        raise DefError(f"unread point in net {name}: {' '.join(path[index:end + 1])}")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    extension = values[2] if len(values) == 3 else ""
                    if last is not None:
                        found[("wire", layer, min(last[:2], (x, y)), max(last[:2], (x, y)), last[2], extension)] += 1
                    last = (x, y, extension)
                    index = end + 1
                elif word == "RECT":
                    end = path.index(")", index)
                    box = tuple(int(value) for value in path[index + 2:end])
                    if last is None or len(box) != 4:
                        raise DefError(f"unread patch in net {name}: {' '.join(path[index:end + 1])}")
                    found[("patch", layer, last[:2], box)] += 1
                    index = end + 1
                elif word == "VIRTUAL":
                    end = path.index(")", index)
                    last = None
                    index = end + 1
                elif word in stacks:
                    if last is None:
                        raise DefError(f"via {word} without a point in net {name}")
                    orient = path[index + 1] if index + 1 < len(path) and path[index + 1] in (
                        "N", "S", "E", "W", "FN", "FS", "FE", "FW") else ""
                    found[("via", word, last[:2], orient)] += 1
                    bottom, _, top = stacks[word]
                    layer = top if layer == bottom else bottom
                    index += 2 if orient else 1
                else:
                    raise DefError(f"unread word {word} in net {name}")
    return found


def shape_layers(shape, stacks):
    if shape[0] == "via":
        return stacks[shape[1]]
    return (shape[1],)


def length(shape):
    (x1, y1), (x2, y2) = shape[2], shape[3]
    return abs(x2 - x1) + abs(y2 - y1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="the DEF before the change")
    parser.add_argument("eco", help="the DEF after the change")
    parser.add_argument("--changed", required=True, help="file of the nets whose pins changed, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for the layers of the vias")
    parser.add_argument("--csv", help="table of wire and vias by layer")
    parser.add_argument("--frozen", nargs="*", default=[], help="layers on which no shape may change, vias on them too")
    args = parser.parse_args()

    try:
        changed = set(Path(args.changed).read_text().split())
        start_header, start, units = read_def(args.start)
        eco_header, eco, _ = read_def(args.eco)
        stacks = read_layers(args.lef, {**start.get("VIAS", {}), **eco.get("VIAS", {})})
    except (OSError, DefError) as error:
        print(f"eco compare: {error} FAIL")
        sys.exit(1)
    if not changed:
        print(f"eco compare: {args.changed} names no net FAIL")
        sys.exit(1)
    faults = []

    # everything but the nets is the same
    if start_header != eco_header:
        faults.append("the header (die, rows, tracks) differs")
    for section in sorted(set(start) | set(eco)):
        if section == "NETS":
            continue
        before = start.get(section, {})
        after = eco.get(section, {})
        differing = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        if differing:
            shown = " ".join(differing[:SHOWN])
            faults.append(f"{section}: {len(differing)} statements differ ({shown})")
    print(f"eco compare: {len(eco['COMPONENTS'])} components, {len(eco.get('PINS', {}))} pins and "
          f"{len(eco.get('SPECIALNETS', {}))} special nets compared")

    # every net outside the changed set keeps its pins, properties and wire
    start_nets = start["NETS"]
    eco_nets = eco["NETS"]
    missing = sorted(set(start_nets) - set(eco_nets) - changed)
    added = sorted(set(eco_nets) - set(start_nets) - changed)
    if missing:
        faults.append(f"{len(missing)} nets are missing: {' '.join(missing[:SHOWN])}")
    if added:
        faults.append(f"{len(added)} nets are new and not in the changed set: {' '.join(added[:SHOWN])}")
    held = sorted(set(start_nets) & set(eco_nets) - changed)
    reordered = 0
    for name in held:
        if start_nets[name] == eco_nets[name]:
            continue
        try:
            before = net_parts(start_nets[name])
            after = net_parts(eco_nets[name])
            if before[:2] != after[:2]:
                faults.append(f"net {name} outside the changed set has other pins or properties")
            elif shapes(name, before[2], stacks) != shapes(name, after[2], stacks):
                faults.append(f"net {name} outside the changed set has another wire")
            else:
                reordered += 1
        except DefError as error:
            faults.append(str(error))
    print(f"eco compare: {len(held)} nets outside the changed set compared, {reordered} written in another order")

    # the changed nets: wire and vias added and removed by layer
    added_length = collections.Counter()
    removed_length = collections.Counter()
    added_vias = collections.Counter()
    removed_vias = collections.Counter()
    masks = set()
    frozen = set(args.frozen)
    for name in sorted(changed):
        if name not in start_nets and name not in eco_nets:
            faults.append(f"changed net {name} is in neither DEF")
            continue
        try:
            before = net_parts(start_nets[name]) if name in start_nets else ([], [], [])
            after = net_parts(eco_nets[name]) if name in eco_nets else ([], [], [])
            old = shapes(name, before[2], stacks)
            new = shapes(name, after[2], stacks)
        except DefError as error:
            faults.append(str(error))
            continue
        if len(after[0]) > 1 and not new:
            faults.append(f"changed net {name} has {len(after[0])} pins and no wire")
        touched = set()
        for shape in (new - old) + (old - new):
            touched.update(shape_layers(shape, stacks))
        masks.update(touched)
        if touched & frozen:
            faults.append(f"changed net {name} has new or removed shapes on {' '.join(sorted(touched & frozen))}")
        for shape, count in (new - old).items():
            if shape[0] == "wire":
                added_length[shape[1]] += count * length(shape)
            elif shape[0] == "via":
                added_vias[stacks[shape[1]][1]] += count
        for shape, count in (old - new).items():
            if shape[0] == "wire":
                removed_length[shape[1]] += count * length(shape)
            elif shape[0] == "via":
                removed_vias[stacks[shape[1]][1]] += count
        print(f"eco compare: rerouted {name}, {len(before[0])} pins before and {len(after[0])} after, "
              f"shapes changed on {' '.join(sorted(touched)) or 'no layer'}")

    layers = sorted(set(added_length) | set(removed_length) | set(added_vias) | set(removed_vias),
                    key=lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer))
    rows = [("layer", "wire_added_um", "wire_removed_um", "vias_added", "vias_removed")]
    for layer in layers:
        rows.append((layer, f"{added_length[layer] / units:.3f}", f"{removed_length[layer] / units:.3f}",
                     str(added_vias[layer]), str(removed_vias[layer])))
    for row in rows:
        print(f"eco compare: {row[0]:>6} {row[1]:>14} {row[2]:>16} {row[3]:>11} {row[4]:>13}")
    if args.csv:
        Path(args.csv).write_text("".join(",".join(row) + "\n" for row in rows))
    print(f"eco compare: layers with changed shapes: {' '.join(sorted(masks)) or 'none'}")

    for fault in faults:
        print(f"eco compare: {fault}")
    if faults:
        print(f"eco compare: {len(faults)} faults FAIL")
        sys.exit(1)
    print(f"eco compare: {len(changed)} nets rerouted, every other net unchanged PASS")


if __name__ == "__main__":
    main()
