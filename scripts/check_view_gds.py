#!/usr/bin/env python3
# GDS read-back against the abstract

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--tech", required=True)
arguments = parser.parse_args()
failures = 0


def check(ok, text):
    global failures
    print(f"check: {'ok  ' if ok else 'FAIL'} {text}")
    failures += not ok


# Read the outline and signal pins of the abstract
with open(arguments.lef) as source:
    lef = source.read()
macro = re.search(r"^MACRO (\S+)(.*?)^END \1", lef, re.M | re.S)
if not macro:
    sys.exit(f"check: no MACRO in {arguments.lef}")
name, body = macro.groups()
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", body).groups())
origin = re.search(r"ORIGIN (\S+) (\S+) ;", body)
origin_x, origin_y = (float(value) for value in origin.groups()) if origin else (0.0, 0.0)
pins = {}
for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
    if re.search(r"USE (POWER|GROUND)", pin_body):
        continue
    layer = re.search(r"LAYER (\S+) ;", pin_body).group(1)
    box = [float(value) for value in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin_body).groups()]
    pins[pin] = (layer, db.DBox(*box))
print(f"check: abstract {name}, {width:.3f} x {height:.3f} um, {len(pins)} signal pins")

# Take the layers of pin shapes and labels from the platform's layer map
with open(arguments.tech) as source:
    mapping = dict(re.findall(r"'(\S+) : (\d+/\d+)'", source.read()))

# Read the GDS and find its top cell
layout = db.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
check(tops == [name], f"the GDS has one top cell, {name}: {' '.join(tops)}")
top = layout.cell(name)
if top is None:
    sys.exit(1)

# Name the cells that have no layout
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
print(f"check: {len(empty)} cells without layout: {' '.join(empty)}")

# Hold the top cell's extent and die boundary to the abstract's outline
outline = db.DBox(-origin_x, -origin_y, width - origin_x, height - origin_y)
check(top.dbbox() == outline, f"the top cell spans {top.dbbox()}, the abstract {outline}")
boundary = db.DBox()
number, datatype = (int(value) for value in mapping["DIEAREA"].split("/"))
index = layout.find_layer(number, datatype)
if index is not None:
    for shape in top.shapes(index).each():
        boundary += shape.dbbox()
check(boundary == outline, f"the die boundary {boundary} is the abstract's outline")

# Find each signal pin's label and shape on its layer, where the abstract has it
labels = {}
for layer in {layer for layer, box in pins.values()}:
    number, datatype = (int(value) for value in mapping[f"{layer}.LABEL"].split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text_string, []).append((layer, shape.text_dpos))
unmatched = []
for pin, (layer, box) in sorted(pins.items()):
    number, datatype = (int(value) for value in mapping[f"{layer}.PIN"].split("/"))
    index = layout.find_layer(number, datatype)
    shapes = [] if index is None else [shape.dbbox() for shape in top.shapes(index).each_overlapping(box)]
    labelled = any(label_layer == layer and box.enlarged(0.001, 0.001).contains(position)
                   for label_layer, position in labels.get(pin, []))
    if not labelled or not any(shape.overlaps(box) for shape in shapes):
        unmatched.append(pin)
check(not unmatched, f"{len(pins) - len(unmatched)} of {len(pins)} signal pins labelled and drawn where the abstract has them {' '.join(unmatched[:4])}")

if failures:
    print(f"FAIL: check_view_gds, {failures} failed")
    sys.exit(1)
print("PASS: check_view_gds")
