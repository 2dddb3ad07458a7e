#!/usr/bin/env python3
# GDS merge

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="^$")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Take the layer map and reader options from the platform's technology file
# Its LEF paths count from the DEF's folder, so a DEF read from anywhere else loses its vias with a mere
# warning. The LEF files are therefore given here by their full paths.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

# Read the DEF with the cells as LEF outlines
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()
print(f"gds: {arguments.def_file} read, top cell {top.name}, {layout.cells()} cells")

# Replace each cell's LEF view by its layout from the cell libraries, leaving the DEF's via cells alone
macros = set()
for lef in arguments.lef:
    with open(lef) as source:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", source.read(), re.M))
libraries = {}
for gds in arguments.gds:
    library = db.Layout()
    library.read(gds)
    for cell in library.each_cell():
        libraries.setdefault(cell.name, (library, cell))
    print(f"gds: {gds} read, {library.cells()} cells")

empty = []
missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    if cell.name not in libraries:
        if re.search(arguments.allow_empty, cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
        continue
    library, source = libraries[cell.name]
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
print(f"gds: {replaced} cells from the libraries, {len(empty)} left as outlines: {' '.join(sorted(set(empty)))}")
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}", file=sys.stderr)
    sys.exit(1)

# Check that the routing came through with its vias, counting V2 to V7, which no cell layout holds
vias = 0
for number in (25, 35, 45, 55, 65, 75):
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        vias += 1
        shapes.next()
print(f"gds: {vias} via cuts on V2 to V7")
if vias == 0:
    print("gds: the top cell has no vias, so the LEF files were not read", file=sys.stderr)
    sys.exit(1)

# Write the top cell and everything under it
layout.write(arguments.out)
print(f"gds: wrote {arguments.out}")
