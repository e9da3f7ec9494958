"""Readers for the flat gate netlist and the LEF files of the kit."""

import gzip
import re
from collections import defaultdict


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_lef_masters(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with _open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"width": 0.0, "height": 0.0, "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


_TOKEN = re.compile(r"\\\S+|\d+'[bdh][0-9a-fA-FxXzZ]+|\d+|[A-Za-z_][\w$]*(?:\[\d+\])?|[(),;.\[\]:{}=]|\S")


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in _TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    """A flat structural netlist: ports, and instances with pin-to-net maps."""

    def __init__(self, path):
        self.top = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self._parse(path)
        self.loads = defaultdict(list)
        self.drivers = {}

    def _parse(self, path):
        with _open(path) as source:
            tokens = list(_tokens(source.read()))
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                self.top = tokens[position + 1]
                while tokens[position] != ";":
                    position += 1
            elif token in ("input", "output", "inout"):
                position = self._declaration(tokens, position)
            elif token in ("wire", "reg", "supply0", "supply1"):
                while tokens[position] != ";":
                    position += 1
            elif token == "assign":
                end = tokens.index(";", position)
                statement = tokens[position + 1:end]
                if len(statement) == 3 and statement[1] == "=":
                    self.aliases[statement[0]] = statement[2]
                position = end
            elif token == "endmodule":
                break
            elif re.match(r"[A-Za-z_]", token) and tokens[position + 1] not in ("(", ";"):
                position = self._instance(tokens, position)
            position += 1

    def _declaration(self, tokens, position):
        direction = tokens[position]
        position += 1
        width = None
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            low = int(tokens[position + 3])
            width = (high, low)
            position += 5
        while tokens[position] != ";":
            if tokens[position] != ",":
                name = tokens[position]
                if width is None:
                    self.ports[name] = direction
                else:
                    step = 1 if width[0] >= width[1] else -1
                    for bit in range(width[1], width[0] + step, step):
                        self.ports[f"{name}[{bit}]"] = direction
            position += 1
        return position

    def _instance(self, tokens, position):
        master = tokens[position]
        name = tokens[position + 1]
        position += 3
        pins = {}
        while tokens[position] != ";":
            if tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == "{":
                    bits = []
                    while tokens[position] != "}":
                        if tokens[position] not in ("{", ","):
                            bits.append(tokens[position])
                        position += 1
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                elif tokens[position] == ")":
                    pins[pin] = None
                    position -= 1
                else:
                    pins[pin] = tokens[position]
                position += 1
            position += 1
        self.instances[name] = (master, pins)
        return position

    def connect(self, masters):
        """Index the drivers and loads of each net, by the pin directions of the LEF."""
        for name, (master, pins) in self.instances.items():
            directions = masters.get(master, {}).get("pins", {})
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.aliases.get(net, net)
                if directions.get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def net(self, name):
        return self.aliases.get(name, name)
