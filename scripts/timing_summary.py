#!/usr/bin/env python3
"""Gather the slack of each mode and corner into one table."""

import csv
import sys
from pathlib import Path

root = Path(sys.argv[1])
writer = csv.writer(sys.stdout)
writer.writerow(["mode", "corner", "group", "setup_wns_ps", "setup_tns_ps", "setup_failing",
                 "hold_wns_ps", "hold_tns_ps", "hold_failing"])
found = 0
for table in sorted(root.glob("*_*/reports/*_*.csv")):
    if table.stem.count("_") != 1 or "." in table.stem:
        continue
    mode, corner = table.stem.split("_")
    with open(table) as rows:
        for row in csv.DictReader(rows):
            writer.writerow([mode, corner] + list(row.values()))
            found += 1
if not found:
    sys.exit("timing_summary: no slack tables")
