#!/usr/bin/env python3
# Trace of the static drop at a rail's worst point

import argparse
import collections
import csv
import json
import math
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("signoff_dir", help="output folder of a sign-off run with the power and ir checks")
parser.add_argument("def_file", help="the final DEF that the run read")
parser.add_argument("--net", default="VSS")
parser.add_argument("--radius", type=float, default=5.0, help="um around the worst point for the load table")
parser.add_argument("--sources", default="signoff/power_sources.toml")
parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
parser.add_argument("--top", type=int, default=12, help="instances to list")
parser.add_argument("--at", type=float, nargs=2, metavar=("X", "Y"),
                    help="trace the supply pin nearest this point in um instead of the worst one")
args = parser.parse_args()


def fail(message):
    sys.exit(f"ir_trace: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def unit_of(name):
    match = re.match(r"^(g_\w+\[\d+\]\.\w+)\.", name)
    if match:
        return match.group(1)
    match = re.match(r"^(u_\w+)\.", name)
    if match:
        return match.group(1)
    if re.match(r"^(clkbuf|clock_|clkload)", name):
        return "clock tree"
    if re.match(r"^(hold|rebuffer|input|output|load_slew|split|wire|max_length)\d*", name):
        return "repair and port buffers"
    if re.match(r"^(FILLER|TAP|PHY_|DECAP)", name):
        return "fill and taps"
    return "top-level logic"


net = args.net
report_path = need(os.path.join(args.signoff_dir, "report.json"))
instances_path = need(os.path.join(args.signoff_dir, "power", "instances.tsv"))
voltage_path = need(os.path.join(args.signoff_dir, "ir", f"{net}.voltage.csv"))
current_path = need(os.path.join(args.signoff_dir, "ir", f"{net}.current.csv"))
script_path = need(os.path.join(args.signoff_dir, "ir", f"{net}.tcl"))
supply_log = need(os.path.join(args.signoff_dir, "ir", "VDD.log"))
need(args.def_file)
need(args.sources)
need(args.tech_lef)

# Read the worst point of the net from the report
print(f"ir_trace: reading {report_path}", flush=True)
with open(report_path) as source:
    report = json.load(source)
items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
if f"drop/{net}" not in items:
    fail(f"no drop/{net} item in the ir check of {report_path}")
text = items[f"drop/{net}"]
match = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \((-?[\d.]+), (-?[\d.]+)\)$", text)
if not match:
    fail(f"unparsed ir item: {text}")
worst_pct, limit_pct, worst_mv, worst_name, worst_x, worst_y = match.groups()
worst_x = float(worst_x)
worst_y = float(worst_y)
print(f"ir_trace: {net} worst {worst_mv} mV ({worst_pct}%, limit {limit_pct}%) at {worst_name} ({worst_x}, {worst_y})")

# Read the supply voltage and the resistances that the run used
supply = None
with open(supply_log) as source:
    for line in source:
        match = re.match(r"^Supply voltage\s*:\s*(\S+) V", line)
        if match:
            supply = float(match.group(1))
if not supply:
    fail(f"no supply voltage in {supply_log}")
ohms = None
with open(script_path) as source:
    for line in source:
        if line.startswith("set ::so::ohms "):
            words = re.findall(r'"([^"]*)"', line)
            ohms = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
if not ohms:
    fail(f"no layer resistances in {script_path}")
print(f"ir_trace: supply {supply} V, resistances of {len(ohms)} layers")

# Read each instance's power
print(f"ir_trace: reading {instances_path}", flush=True)
power = {}
with open(instances_path) as source:
    reader = csv.DictReader(source, delimiter="\t")
    for number, row in enumerate(reader, 2):
        try:
            power[row["instance"].replace("\\", "")] = float(row["total_w"])
        except (KeyError, TypeError, ValueError):
            fail(f"{instances_path}:{number}: unparsed row")
print(f"ir_trace: {len(power)} instances with power")

# Read each instance's supply pin and its voltage
print(f"ir_trace: reading {voltage_path}", flush=True)
pins = []
with open(voltage_path) as source:
    reader = csv.reader(source)
    if next(reader) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        fail(f"{voltage_path}: unexpected header")
    for number, row in enumerate(reader, 2):
        if len(row) != 6:
            fail(f"{voltage_path}:{number}: unparsed line")
        name = row[0].replace("\\", "")
        volts = float(row[5])
        drop = volts if net != "VDD" else supply - volts
        pins.append((name, float(row[3]), float(row[4]), drop))
print(f"ir_trace: {len(pins)} supply pins")
worst_pin = max(pins, key=lambda pin: pin[3])
if abs(worst_pin[3] * 1e3 - float(worst_mv)) > 0.05:
    fail(f"worst pin {worst_pin[0]} reads {worst_pin[3] * 1e3:.3f} mV, the report {worst_mv} mV")
if args.at:
    worst_pin = min(pins, key=lambda pin: (math.hypot(pin[1] - args.at[0], pin[2] - args.at[1]), -pin[3]))
    worst_x, worst_y = worst_pin[1], worst_pin[2]
    print(f"ir_trace: tracing {worst_pin[0]} ({worst_x}, {worst_y}) instead, {worst_pin[3] * 1e3:.3f} mV")

# Read the cut count of every via from the technology LEF and the DEF
print(f"ir_trace: reading {args.tech_lef}", flush=True)
via_cuts = {}
with open(args.tech_lef) as source:
    via = None
    layer = None
    for line in source:
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            via = words[1]
            via_cuts[via] = {}
        elif via and words[:1] == ["END"] and len(words) > 1 and words[1] == via:
            via = None
        elif via and words[:1] == ["LAYER"]:
            layer = words[1]
        elif via and words[:1] == ["RECT"] and re.match(r"^V\d$", layer):
            via_cuts[via][layer] = via_cuts[via].get(layer, 0) + 1

print(f"ir_trace: reading {args.def_file}", flush=True)
units = None
rails = collections.defaultdict(list)
vias = collections.defaultdict(list)
wires = collections.defaultdict(list)
wire_pattern = re.compile(r"^(?:\+ ROUTED|NEW) (M\d) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)( ;)?$")
via_pattern = re.compile(r"^(?:\+ ROUTED|NEW) (M\d) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) (\S+)( ;)?$")
with open(args.def_file) as source:
    section = None
    current = None
    lines = 0
    for number, line in enumerate(source, 1):
        text = line.strip()
        words = text.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "VIAS" and section is None:
            section = "vias"
        elif words[0] == "SPECIALNETS":
            section = "special"
        elif words[0] == "END" and len(words) > 1 and words[1] in ("VIAS", "SPECIALNETS"):
            section = None
        elif section == "vias":
            if words[0] == "-":
                name = words[1]
                via_cuts[name] = {}
                layers = re.search(r"\+ LAYERS \S+ (\S+) \S+", text)
                if layers:
                    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
                    via_cuts[name][layers.group(1)] = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                    continue
            for cut_layer in re.findall(r"\+ RECT (V\d) ", text):
                via_cuts[name][cut_layer] = via_cuts[name].get(cut_layer, 0) + 1
        elif section == "special":
            lines += 1
            if words[0] == "-":
                current = words[1]
                continue
            if words == [";"]:
                continue
            match = wire_pattern.match(text)
            if match:
                layer, width, shape, x1, y1, x2, y2, _ = match.groups()
                if current != net:
                    continue
                x1, y1, width = int(x1), int(y1), int(width)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), width)
                if layer in ("M1", "M2") and shape == "FOLLOWPIN":
                    rails[y1].append((box[0], box[2]))
                wires[layer].append(box)
                continue
            match = via_pattern.match(text)
            if match:
                layer, _, _, x, y, name, _ = match.groups()
                if current == net:
                    vias[name].append((int(x), int(y)))
                continue
            fail(f"{args.def_file}:{number}: unparsed line in SPECIALNETS: {text[:100]}")
if not units or not rails:
    fail(f"no units or no rails of {net} in {args.def_file}")
for name in vias:
    if name not in via_cuts:
        fail(f"via {name} is defined neither in the DEF nor in the technology LEF")
print(f"ir_trace: {len(rails)} rails of {net}, {sum(len(spots) for spots in vias.values())} vias, "
      f"{sum(len(boxes) for boxes in wires.values())} wires")


def um(value):
    return value / units


# Find the stacks by their M2 to M3 via, and the M9 straps
stacks = collections.defaultdict(list)
for name, spots in vias.items():
    if "V2" in via_cuts[name]:
        for x, y in spots:
            stacks[y].append(x)
straps = sorted({(box[0] + box[2]) // 2 for box in wires["M9"] if box[3] - box[1] > 10 * units})
with open(args.sources, "rb") as source:
    sources = tomllib.load(source).get("power", {}).get("sources", {})
if net not in sources or "VDD" not in sources or "VSS" not in sources:
    fail(f"no sources for VDD and VSS in {args.sources}")

# Find the rail piece under the worst point
rail_y = round(worst_pin[2] * units)
pieces = [span for span in rails.get(rail_y, []) if span[0] <= worst_pin[1] * units <= span[1]]
if not pieces:
    fail(f"no {net} rail at y {worst_pin[2]} under {worst_pin[0]}")
rail_low = min(span[0] for span in pieces)
rail_high = max(span[1] for span in pieces)
on_rail = sorted(x for x in stacks.get(rail_y, []) if rail_low <= x <= rail_high)
print()
print(f"Rail at y {um(rail_y):.3f} um, x {um(rail_low):.3f} to {um(rail_high):.3f} um, "
      f"stacks at x {', '.join(f'{um(x):.3f}' for x in on_rail) or 'none'}")
nearest_strap = min(straps, key=lambda x: abs(x - worst_x * units))
print(f"Nearest {net} M9 strap at x {um(nearest_strap):.3f} um, {abs(um(nearest_strap) - worst_x):.2f} um away")
for name in ("VDD", "VSS"):
    point = min(sources[name], key=lambda point: math.hypot(point[1] - worst_x, point[2] - worst_y))
    print(f"Nearest {name} source point ({point[1]:.3f}, {point[2]:.3f}), "
          f"{math.hypot(point[1] - worst_x, point[2] - worst_y):.1f} um away, "
          f"{abs(point[2] - worst_y):.1f} um across the straps")

# Sum the load near the worst point by unit
print()
print(f"Load within {args.radius:g} um of ({worst_x}, {worst_y})")
loads = collections.defaultdict(lambda: [0, 0.0])
near = []
for name, x, y, drop in pins:
    if abs(x - worst_x) <= args.radius and abs(y - worst_y) <= args.radius:
        if name not in power:
            fail(f"{name} has a supply pin but no power in {instances_path}")
        amps = power[name] / supply
        loads[unit_of(name)][0] += 1
        loads[unit_of(name)][1] += amps
        near.append((amps, name, x, y, drop))
print(f"{'unit':32s} {'cells':>6s} {'uA':>8s}")
for unit, (count, amps) in sorted(loads.items(), key=lambda item: -item[1][1]):
    print(f"{unit:32s} {count:6d} {amps * 1e6:8.2f}")
print(f"{'total':32s} {sum(entry[0] for entry in loads.values()):6d} "
      f"{sum(entry[1] for entry in loads.values()) * 1e6:8.2f}")
print()
print(f"{'instance':48s} {'uA':>7s} {'x':>8s} {'y':>8s} {'drop mV':>8s}")
for amps, name, x, y, drop in sorted(near, reverse=True)[:args.top]:
    print(f"{name:48s} {amps * 1e6:7.2f} {x:8.3f} {y:8.3f} {drop * 1e3:8.3f}")

# Read the currents along the path: the rail, its stacks, V8 and the M9 straps
print()
print(f"ir_trace: reading {current_path}", flush=True)
edges = []
with open(current_path) as source:
    reader = csv.reader(source)
    if next(reader) != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                        "Node1 X location", "Node1 Y location", "Current"]:
        fail(f"{current_path}: unexpected header")
    for number, row in enumerate(reader, 2):
        if len(row) != 7:
            fail(f"{current_path}:{number}: unparsed line")
        first = (row[0], round(float(row[1]) * units), round(float(row[2]) * units))
        second = (row[3], round(float(row[4]) * units), round(float(row[5]) * units))
        if first[0] == second[0] and first[0] not in ("M8", "M9"):
            continue
        edges.append((first, second, float(row[6])))
print(f"ir_trace: {len(edges)} via, M8 and M9 resistors kept")


def via_ohms(layer, x, y):
    cuts = 0
    for name, spots in vias.items():
        if layer in via_cuts[name] and (x, y) in spots:
            cuts += via_cuts[name][layer]
    if cuts == 0:
        fail(f"no {layer} via of {net} at ({um(x):.3f}, {um(y):.3f})")
    return ohms[layer] / cuts, cuts


# Take the rail to the stack that carries the worst point's current
rows = []
worst_x_dbu = round(worst_x * units)
stack_x = min(on_rail, key=lambda x: abs(x - worst_x_dbu)) if on_rail else None
if stack_x is None:
    fail("the worst point's rail has no stack")
stack_pin = min((pin for pin in pins if round(pin[2] * units) == rail_y), key=lambda pin: abs(pin[1] * units - stack_x))
rows.append(("rail M1 and M2", f"{abs(um(stack_x) - worst_x):.2f} um from {worst_pin[0]} to the stack at x {um(stack_x):.3f}",
             None, worst_pin[3] - stack_pin[3]))

# Take the stack from M2 to M8, one via layer at a time
top = None
for level in range(2, 8):
    layer = f"V{level}"
    flows = [edge for edge in edges if edge[0][0] == f"M{level}" and edge[1][0] == f"M{level + 1}"
             and abs(edge[0][1] - stack_x) <= 0.2 * units and edge[0][2] == rail_y]
    if len(flows) != 1:
        fail(f"expected one {layer} resistor at the stack ({um(stack_x):.3f}, {um(rail_y):.3f}), found {len(flows)}")
    resistance, cuts = via_ohms(layer, stack_x, rail_y)
    amps = flows[0][2]
    rows.append((f"stack {layer}", f"{cuts} cut{'s' if cuts > 1 else ''}, {resistance:.2f} ohm", amps, amps * resistance))
    top = flows[0][1]

# Follow the M8 strap along the rail to the nearest V8 where the stack stands under no M9 strap
ups = [edge for edge in edges if edge[0] == top and edge[1][0] == "M9"]
if not ups:
    track = [edge for edge in edges if edge[0][0] == "M8" and edge[1][0] == "M8"
             and abs(edge[0][2] - rail_y) <= 0.1 * units and abs(edge[1][2] - rail_y) <= 0.1 * units]
    strap_boxes = [box for box in wires["M8"] if box[1] <= rail_y <= box[3] and box[2] - box[0] > units]
    best = None
    for direction in (-1, 1):
        node = top
        walked = []
        while True:
            steps = [edge for edge in track if node in (edge[0], edge[1])
                     and (edge[1] if edge[0] == node else edge[0])[1] * direction > node[1] * direction]
            if not steps:
                break
            step = steps[0]
            walked.append(step)
            node = step[1] if step[0] == node else step[0]
            if any(edge[0] == node and edge[1][0] == "M9" for edge in edges):
                if best is None or walked[0][2] > best[1][0][2]:
                    best = (node, walked)
                break
    if best is None:
        fail(f"no V8 along the M8 strap from the stack's M8 node ({um(top[1]):.3f}, {um(top[2]):.3f})")
    node, walked = best
    width = max((box[4] for box in strap_boxes if box[0] <= node[1] <= box[2]), default=0)
    if not width:
        fail(f"no M8 strap of {net} under ({um(node[1]):.3f}, {um(rail_y):.3f})")
    drop = sum(step[2] * ohms["M8"] * abs(step[1][1] - step[0][1]) / width for step in walked)
    rows.append(("M8 strap", f"{um(abs(node[1] - top[1])):.2f} um along the rail track to x {um(node[1]):.3f}, "
                 f"{um(width):.2f} um wide", max(step[2] for step in walked), drop))
    top = node
    ups = [edge for edge in edges if edge[0] == top and edge[1][0] == "M9"]
up = max(ups, key=lambda edge: edge[2])
resistance = None
for name, spots in vias.items():
    if "V8" in via_cuts[name]:
        for x, y in spots:
            if abs(x - up[1][1]) <= 1 * units and abs(y - rail_y) <= 0.2 * units:
                resistance = ohms["V8"] / via_cuts[name]["V8"]
                cuts = via_cuts[name]["V8"]
if resistance is None:
    fail(f"no V8 via near the stack at ({um(stack_x):.3f}, {um(rail_y):.3f})")
rows.append(("V8", f"{cuts} cuts, {resistance:.2f} ohm, {len(ups)} branches, the largest taken", up[2], up[2] * resistance))

# Take the M9 strap from the landing to the nearest source point on it
landing = up[1]
strap_x = landing[1]
strap_width = max((box[4] for box in wires["M9"] if abs((box[0] + box[2]) / 2 - strap_x) <= box[4] / 2), default=0)
if not strap_width:
    fail(f"no M9 strap of {net} at x {um(strap_x):.3f}")
points = [point for point in sources[net] if abs(point[1] * units - strap_x) <= strap_width / 2]
feed = None
if points:
    feed = min(points, key=lambda point: abs(point[2] * units - landing[2]))
    feed_y = round(feed[2] * units)
    low, high = sorted((landing[2], feed_y))
    segments = [edge for edge in edges if edge[0][0] == "M9" and edge[1][0] == "M9" and edge[0][1] == strap_x
                and edge[1][1] == strap_x and low <= min(edge[0][2], edge[1][2]) and max(edge[0][2], edge[1][2]) <= high]
    strap_drop = sum(edge[2] * ohms["M9"] * abs(edge[1][2] - edge[0][2]) / strap_width for edge in segments)
    peak = max((edge[2] for edge in segments), default=0.0)
    rows.append(("M9 strap", f"x {um(strap_x):.3f}, {um(abs(landing[2] - feed_y)):.1f} um to the source point at y {feed[2]:.3f}",
                 peak, strap_drop))
else:
    # A strap with no bump of its own hands its current over M8 to the neighbouring straps, which this
    # trace does not follow, so the rest of the drop is taken by difference.
    rows.append(("M8 and M9 mesh", f"from x {um(strap_x):.3f}, no source point on this strap, by difference",
                 None, worst_pin[3] - sum(row[3] for row in rows)))

# Print the path and check that its drops add up to the worst point's
print()
print(f"Path of the current from {worst_pin[0]} to " +
      (f"the source point ({feed[1]:.3f}, {feed[2]:.3f})" if feed else "the sources"))
print(f"{'segment':16s} {'what':64s} {'uA':>8s} {'mV':>7s}")
total = 0.0
for segment, what, amps, volts in rows:
    total += volts
    amps_text = f"{amps * 1e6:8.1f}" if amps is not None else f"{'':8s}"
    print(f"{segment:16s} {what:64s} {amps_text} {volts * 1e3:7.3f}")
print(f"{'sum':16s} {'':64s} {'':8s} {total * 1e3:7.3f}")
print(f"{'sign-off':16s} {worst_pin[0]:64s} {'':8s} {worst_pin[3] * 1e3:7.3f}")
if feed:
    print(f"ir_trace: the path's drops add up to {100 * total / worst_pin[3]:.1f}% of the traced point's drop "
          f"(the M9 row gives its largest segment current)")
else:
    print("ir_trace: the path ends at a strap with no source point, so its last row closes the sum")
