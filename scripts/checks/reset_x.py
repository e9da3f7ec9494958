#!/usr/bin/env python3
"""Simulate the RTL in four states through each reset alone, and hold every control output to a known value."""

import argparse
import re
import sys
from pathlib import Path

from simulation import SimulationError, run, write_file_list

BENCH = Path(__file__).resolve().parents[2] / "tests" / "xreset" / "reset_x_tb.sv"


def fail(message):
    print(f"reset x: {message} FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", nargs="+", required=True, help="the RTL")
    parser.add_argument("--library", nargs="+", required=True, help="models of kit cells and macros")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    missing = [source for source in args.sources + args.library if not Path(source).is_file()]
    if missing:
        fail(f"{missing[0]} is missing")

    file_list = write_file_list(work, args.sources + [BENCH], args.library)
    try:
        output, summary = run(args.simulator, file_list, work, args.timeout,
                              r"^reset x: (\d+) of (\d+) resets leave every control output known$")
    except SimulationError as error:
        fail(str(error))
    for line in output.splitlines():
        if re.match(r"after .*: \d+ unknown", line):
            print(line)
    known, total = int(summary.group(1)), int(summary.group(2))
    verdict = "PASS" if known == total else "FAIL"
    print(f"reset x: {known} of {total} resets leave every control output known, RTL in"
          f" {Path(args.sources[-1]).parent} {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
