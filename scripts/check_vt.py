#!/usr/bin/env python3
# Threshold voltage share check

import collections
import os
import re
import sys

max_share = 28.0
netlist = sys.argv[1] if len(sys.argv) > 1 else "build/zone_optimizer/final.v"

if not os.path.isfile(netlist):
    print(f"check: FAIL no netlist {netlist}")
    print("FAIL: check_vt")
    sys.exit(1)

# Count the instances of the netlist by their cells' threshold flavour
flavours = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
counts = collections.Counter()
others = collections.Counter()
instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
with open(netlist) as source:
    print(f"check: reading {netlist}")
    for line in source:
        match = instance.match(line)
        if not match or match.group(1) == "module":
            continue
        cell = match.group(1)
        suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if suffix:
            counts[flavours[suffix.group(1)]] += 1
        else:
            others[cell] += 1

cells = sum(counts.values())
print(f"check: {cells} standard cells, {sum(others.values())} other instances ({', '.join(sorted(others))})")
for flavour in ("LVT", "SLVT", "RVT"):
    share = 100.0 * counts[flavour] / cells if cells else 0.0
    print(f"check: {flavour:5} {counts[flavour]:7d} {share:6.2f}%")

# Hold SLVT to its share of all standard cells
failures = 0
if cells == 0:
    print("check: FAIL no standard cells found in the netlist")
    failures += 1
else:
    share = 100.0 * counts["SLVT"] / cells
    verdict = "ok  " if share <= max_share else "FAIL"
    print(f"check: {verdict} SLVT share {share:.2f}%, limit {max_share:.0f}%")
    failures += share > max_share
if failures:
    print("FAIL: check_vt")
    sys.exit(1)
print("PASS: check_vt")
