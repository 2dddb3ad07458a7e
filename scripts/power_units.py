#!/usr/bin/env python3
# Power by unit

import argparse
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
parser.add_argument("--macro-mw", action="append", default=[],
                    help="fixed power added to each macro of a kind, as NAME=MW")
args = parser.parse_args()
fixed = {}
for entry in args.macro_mw:
    name, value = entry.split("=")
    fixed[name] = float(value)

# Name the unit of each instance
def unit_of(instance, cell):
    if cell.startswith("fakeram_"):
        return "SRAM macros"
    if re.match(r"^u_(hist|state|field)_ram\d+\.", instance):
        return "SRAM wrappers and their gates"
    if re.match(r"^(hist_capture_q|g_capture|histogram_read_q)", instance):
        return "histogram capture registers"
    match = re.match(r"^g_lane\[\d+\]\.(u_lane|u_updater|u_clock_gate)\.", instance)
    if match:
        return {"u_lane": "gain lanes", "u_updater": "zone updaters", "u_clock_gate": "gain lanes"}[match.group(1)]
    match = re.match(r"^(u_\w+)\.", instance)
    if match:
        return match.group(1)
    if re.match(r"^(clkbuf|clock_|clkload)", instance):
        return "clock tree buffers"
    if re.match(r"^(FILLER|TAP|PHY_|DECAP)", instance):
        return "fill and taps"
    return "repair buffers and top-level logic"

totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
rows = 0
with open(args.instances) as source:
    for row in csv.DictReader(source, delimiter="\t"):
        try:
            unit = unit_of(row["instance"], row["cell"])
            entry = totals[unit]
            entry[0] += 1
            entry[1] += float(row["internal_w"]) * 1e3
            entry[2] += float(row["switching_w"]) * 1e3
            entry[3] += float(row["leakage_w"]) * 1e3
            if row["cell"] in fixed:
                entry[1] += fixed[row["cell"]]
        except (KeyError, ValueError) as error:
            sys.exit(f"power_units: unreadable row {rows + 2}: {error}")
        rows += 1
if rows == 0:
    sys.exit("power_units: no instances read")

# Print the units, largest first
print(f"power_units: {rows} instances read")
print(f"{'unit':40s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}")
grand = 0.0
for unit, (count, internal, switching, leakage) in sorted(totals.items(), key=lambda item: -sum(item[1][1:])):
    total = internal + switching + leakage
    grand += total
    print(f"{unit:40s} {count:7d} {internal:9.2f} {switching:9.2f} {leakage:8.2f} {total:9.2f}")
print(f"{'total':40s} {rows:7d} {'':9s} {'':9s} {'':8s} {grand:9.2f}")
