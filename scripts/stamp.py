#!/usr/bin/env python3
"""Write a digest of the inputs of a stage, and touch it only when the digest changes."""

import argparse
import hashlib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--value", action="append", default=[], help="a setting that the stage depends on")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for value in args.value:
        digest.update(b"value\0" + value.encode() + b"\0")
    for name in args.inputs:
        path = Path(name)
        digest.update(b"file\0" + name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    line = digest.hexdigest() + "\n"

    stamp = Path(args.stamp)
    if not stamp.exists() or stamp.read_text() != line:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(line)
        print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
