#!/usr/bin/env python3
"""Copy a netlist with the scan outputs turned into plain wires, for the equivalence check against the RTL."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port.strip("\\ ") != "scan_out"]
if len(kept) == len(ports):
    sys.exit("strip_scan_outputs: the netlist has no scan_out port")
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("strip_scan_outputs: no declaration of scan_out")
open(target, "w").write(text)
