#!/usr/bin/env python3
# Power model of the block

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--limits", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Read the M9 supply straps and the SRAM macros of the final layout
with open(arguments.def_file) as source:
    text = source.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S).group(0)
straps = {}
for net, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", special, re.M | re.S):
    for width, x1, y1, x2, y2 in re.findall(
            r"\bM9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", body):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = int(width) / 2
        xs = sorted((int(x1), int(x2)))
        ys = sorted((int(y1), int(y2)))
        box = [xs[0] - half, ys[0], xs[1] + half, ys[1]] if xs[0] == xs[1] else [xs[0], ys[0] - half, xs[1], ys[1] + half]
        straps.setdefault(net, []).append([value / units for value in box])
for net in ("VDD", "VSS"):
    if not straps.get(net):
        sys.exit(f"power: no M9 straps of {net} in {arguments.def_file}")
    print(f"power: {len(straps[net])} M9 straps of {net}")
components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S).group(0)
macros = re.findall(r"^\s*- (\S+) (fakeram\S*)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M)
orients = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
print(f"power: {len(macros)} SRAM macros")

# Take the bump sites from the power source script, run on the same layout
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_sources.py")
sources = subprocess.run([sys.executable, script, arguments.def_file], capture_output=True, text=True, check=True)
bumps = tomllib.loads("[power]\n" + sources.stdout)["power"]["sources"]

# Take the power that the grid analysis adds to each macro
with open(arguments.limits, "rb") as source:
    limits = tomllib.load(source)
macro_mw = limits["power"]["macro_mw"]
ir_limit = limits["limits"]["ir_drop_pct"]

# Take the power at the workload from the sign-off run of this layout
# The model is written only after that run, so a missing report or one of another layout stops it.
with open(arguments.def_file, "rb") as source:
    digest = hashlib.sha256(source.read()).hexdigest()
if not os.path.exists(arguments.report):
    sys.exit(f"power: no sign-off report in {arguments.report}: run the sign-off command on this layout first")
with open(arguments.report) as source:
    report = json.load(source)
read = [value for key, value in report.get("inputs", {}).items() if key.endswith(".def")]
if digest not in read:
    sys.exit(f"power: the sign-off report {arguments.report} read another layout than {arguments.def_file}")
figures = report.get("figures", {})
missing = [name for name in ("power_mw", "macro_power_mw", "leakage_power_mw", "workload_ns") if name not in figures]
if missing:
    sys.exit(f"power: the sign-off report has no {', '.join(missing)}")

def boxes(values):
    return "[" + ", ".join("[" + ", ".join(f"{value:.3f}" for value in box) + "]" for box in values) + "]"


def points(values):
    return "[" + ", ".join(f"[{x:.3f}, {y:.3f}]" for layer, x, y in values) + "]"


# Write the model
lines = [
    f"# Power model of {arguments.top}",
    f"# Supply pins and macros from {arguments.def_file}, sha256 {digest[:16]}",
    "",
    "# Supply pins, M9 straps as [x1, y1, x2, y2] in um",
    "[pins]",
    "layer = \"M9\"",
]
lines += [f"{net} = {boxes(sorted(found))}" for net, found in sorted(straps.items())]
lines += [
    "",
    "# Bump sites, the points where each rail's bumps feed its M9 straps, [x, y] in um",
    "[bumps]",
]
lines += [f"{net} = {points(found)}" for net, found in sorted(bumps.items())]
lines += [
    "",
    "# Static drop allowed on each rail, and the power that the grid analysis adds to the SRAM macros' own Liberty power",
    "[grid]",
    f"ir_drop_limit_pct = {ir_limit}",
    f"macro_mw = {sum(macro_mw[master] for name, master, x, y, orient in macros):.1f}",
    "",
    "# SRAM macros, each at the lower left corner of its outline in um",
    "[macros]",
]
for name, master, x, y, orient in sorted(macros):
    lines.append(f"\"{name}\" = {{ master = \"{master}\", added_power_mw = {macro_mw[master]}, "
                 f"x = {int(x) / units:.3f}, y = {int(y) / units:.3f}, orient = \"{orients[orient]}\" }}")
lines += [
    "",
    "# Power at the workload, from the sign-off run of this layout",
    "[workload]",
    f"total_mw = {figures['power_mw']:.2f}",
    f"macro_mw = {figures['macro_power_mw']:.2f}",
    f"leakage_mw = {figures['leakage_power_mw']:.2f}",
    f"workload_ns = {figures['workload_ns']:.0f}",
]
print(f"power: {figures['power_mw']:.2f} mW at the workload, {figures['macro_power_mw']:.2f} mW of it in the macros")
with open(arguments.out, "w") as target:
    target.write("\n".join(lines) + "\n")
print(f"power: wrote {arguments.out}")
