#!/usr/bin/env python3
"""Copy a flat netlist with one output port bit driven through an extra inverter."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--bit", required=True, help="port bit, such as out_data[0]")
    parser.add_argument("--cell", default="INVx1_ASAP7_75t_R")
    args = parser.parse_args()

    port = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", args.bit)
    if not port:
        sys.exit(f"invert_output: {args.bit} is not a port or port bit")
    text = open(args.source).read()
    width = r"\[\d+:\d+\]\s*" if port.group(2) else ""
    declaration = re.search(rf"\boutput\s+{width}{port.group(1)}\s*;", text)
    if not declaration:
        sys.exit(f"invert_output: the netlist has no output {args.bit}")

    # every connection of the port bit moves to an inner net, which the inverter then drives out
    inner = "fault_" + "_".join(part for part in port.groups() if part)
    # escaped instance names such as \u_out_stage.out_data[0]$_DFF_ hold the bit after a dot, and stay
    head, body = text[:declaration.end()], text[declaration.end():]
    body, count = re.subn(rf"(?<![\w\\.$]){re.escape(args.bit)}(?![\w$])", inner, body)
    if count == 0:
        sys.exit(f"invert_output: nothing connects to {args.bit}")

    end = body.rfind("endmodule")
    if end < 0:
        sys.exit("invert_output: no endmodule")
    body = body[:end] + f" {args.cell} {inner}_inverter (.A({inner}),\n    .Y({args.bit}));\n" + body[end:]
    text = head + f"\n wire {inner};" + body
    open(args.target, "w").write(text)
    print(f"invert_output: {args.bit} inverted, {count} connections moved to {inner}")


if __name__ == "__main__":
    main()
