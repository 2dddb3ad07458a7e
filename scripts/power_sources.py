#!/usr/bin/env python3
# Supply source points for the IR drop analysis

import re
import sys

bump_pitch = 40.0
pad_size = 16.0
points_along = (-6.0, 0.0, 6.0)
def_file = sys.argv[1] if len(sys.argv) > 1 else "build/zone_optimizer/final.def"

# Read the M9 straps of each supply net from the DEF's special nets
straps = {"VDD": [], "VSS": []}
die = None
units = None
net = None
with open(def_file) as source:
    section = None
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "SPECIALNETS":
            section = "special"
        elif words[0] == "END" and len(words) > 1 and words[1] == "SPECIALNETS":
            section = None
        elif section == "special":
            if words[0] == "-":
                net = words[1]
            match = re.search(r"\bM9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if match and net in straps:
                width, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                if x1 != x2:
                    sys.exit(f"power_sources: an M9 strap of {net} is not vertical: {line.strip()}")
                straps[net].append((int(x1) / units, min(int(y1), int(y2)) / units, max(int(y1), int(y2)) / units))
if units is None or die is None:
    sys.exit(f"power_sources: no UNITS or DIEAREA in {def_file}")
die = tuple(value / units for value in die)
for name, found in straps.items():
    if not found:
        sys.exit(f"power_sources: no M9 straps of {name} in {def_file}")
    print(f"# {name}: {len(found)} M9 straps", file=sys.stderr)

# Place each rail's bumps on a 40 um grid about the die centre, the two grids offset by half a pitch
# Each pad is centred between two straps of its net, the nearest such place to its grid site, and feeds
# both straps at three points along the pad.
centre_x = (die[0] + die[2]) / 2
centre_y = (die[1] + die[3]) / 2
for name, offset in (("VDD", 0.0), ("VSS", bump_pitch / 2)):
    columns = sorted({strap_x for strap_x, bottom, top in straps[name]})
    middles = [(left + right) / 2 for left, right in zip(columns, columns[1:]) if right - left <= pad_size]
    if not middles:
        sys.exit(f"power_sources: no two straps of {name} fit under one pad")
    sites_x = []
    x = centre_x + offset
    while x - bump_pitch > die[0]:
        x -= bump_pitch
    while x < die[2]:
        sites_x.append(min(middles, key=lambda middle: abs(middle - x)))
        x += bump_pitch
    sites_y = []
    y = centre_y + offset
    while y - bump_pitch > die[1]:
        y -= bump_pitch
    while y < die[3]:
        sites_y.append(y)
        y += bump_pitch
    points = []
    bumps = 0
    for site_x in sorted(set(sites_x)):
        for site_y in sites_y:
            fed = False
            for strap_x, bottom, top in straps[name]:
                if abs(strap_x - site_x) > pad_size / 2:
                    continue
                for along in points_along:
                    y = site_y + along
                    if bottom <= y <= top:
                        points.append((strap_x, y))
                        fed = True
            bumps += fed
    print(f"# {name}: {bumps} bumps, {len(points)} points", file=sys.stderr)
    print(f"sources.{name} = [" + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points) + "]")
