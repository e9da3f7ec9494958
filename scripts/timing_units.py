#!/usr/bin/env python3
"""Failing setup endpoints of one mode and corner, by the unit that starts and the unit that ends each path."""

import collections
import csv
import sys

counts = collections.Counter()
worst = {}
with open(sys.argv[1]) as table:
    for row in csv.DictReader(table):
        start = row["startpoint"].split(".")[0].split("/")[0]
        end = row["endpoint"].split(".")[0].split("/")[0]
        key = (start, end)
        counts[key] += 1
        slack = float(row["slack_ps"])
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, row["startpoint"], row["endpoint"])
print(f"{'from':22} {'to':22} {'ends':>6} {'worst ps':>9}  worst path")
for key, count in counts.most_common():
    slack, start, end = worst[key]
    print(f"{key[0]:22} {key[1]:22} {count:6} {slack:9.1f}  {start} -> {end}")
