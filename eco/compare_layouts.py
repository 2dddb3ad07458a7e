#!/usr/bin/env python3
# Cells, fill and wiring of two DEF files of one block compared

import argparse
import re
import sys
from collections import Counter

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def sections(path):
    """Yield (section, statement) for each statement of the COMPONENTS, NETS and SPECIALNETS sections."""
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if word in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = word
                continue
            if word == "END":
                section = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield section, " ".join(statement)
                statement = []


def read(path):
    components = {}
    nets = {}
    special = {}
    for section, text in sections(path):
        words = text.split()
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            components[words[1]] = (words[2], place.groups() if place else None)
        else:
            name = words[1]
            routing = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
            connections = text.split("+", 1)[0]
            target = nets if section == "NETS" else special
            target[name] = (connections, routing)
    return components, nets, special


def shapes(routing):
    """Count the wire segments by layer and the vias by name in a ROUTED statement."""
    counts = Counter()
    for part in re.split(r"\bNEW\b", routing):
        words = part.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        for word in words[1:]:
            if word == ")":
                counts[layer] += 1
            elif re.match(r"^[A-Za-z]\w*$", word) and word not in ("MASK", "RECT", "VIRTUAL", "STYLE", "SHAPE", "TAPER"):
                counts["via " + word] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("--nets", help="file to list the nets whose wiring changed")
    parser.add_argument("--keep", choices=("base_layers", "placement"), default="base_layers",
                        help="base_layers: same cells in the same places, fill too; placement: cells may be added, "
                             "and fill listed in --removable may go")
    parser.add_argument("--removable", help="file of the fill cells that may be removed, one name a line")
    args = parser.parse_args()

    start_cells, start_nets, start_special = read(args.start)
    result_cells, result_nets, result_special = read(args.result)

    # Compare the cells, fill included
    added = [name for name in result_cells if name not in start_cells]
    removed = [name for name in start_cells if name not in result_cells]
    resized = [name for name in start_cells if name in result_cells and start_cells[name][0] != result_cells[name][0]]
    moved = [name for name in start_cells if name in result_cells and start_cells[name][1] != result_cells[name][1]]
    fill = [name for name in set(added + removed + resized + moved)
            if FILL.match((start_cells.get(name) or result_cells.get(name))[0])]
    print(f"compare: cells {len(start_cells)} before, {len(result_cells)} after")
    print(f"compare: cells_added {len(added)}, cells_removed {len(removed)}, cells_resized {len(resized)}, "
          f"cells_moved {len(moved)}, fill_changed {len(fill)}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in sorted(names)[:10]:
            print(f"compare: {label} {name}")

    # Compare the connections and wiring of every net
    rewired = [name for name in result_nets if name in start_nets and start_nets[name][0] != result_nets[name][0]]
    new_nets = [name for name in result_nets if name not in start_nets]
    gone_nets = [name for name in start_nets if name not in result_nets]
    rerouted = [name for name in result_nets if name not in start_nets or start_nets[name][1] != result_nets[name][1]]
    special_changed = [name for name in set(start_special) | set(result_special)
                       if start_special.get(name) != result_special.get(name)]
    print(f"compare: nets {len(new_nets)} new, {len(gone_nets)} removed, {len(rewired)} with other pins, "
          f"{len(rerouted)} rerouted, {len(special_changed)} supply nets changed")

    # Count the shapes that changed on each layer
    before = Counter()
    after = Counter()
    for name in rerouted:
        if name in start_nets:
            before.update(shapes(start_nets[name][1]))
        after.update(shapes(result_nets[name][1]))
    for layer in sorted(set(before) | set(after)):
        if before[layer] != after[layer] or layer in after:
            print(f"compare: layer {layer}, {before[layer]} points and vias before, {after[layer]} after, on the rerouted nets")
    if args.nets:
        with open(args.nets, "w") as out:
            out.write("\n".join(sorted(rerouted)) + "\n")

    if args.keep == "base_layers":
        failed = len(added) + len(removed) + len(resized) + len(moved) + len(fill) + len(special_changed)
        if failed:
            print("compare: FAIL, the result is not a metal-only change of the start")
            sys.exit(1)
        print("compare: PASS, same cells in the same places, fill and supply wiring unchanged")
        return

    # Placement kept: every start cell stays as it was, but for the listed fill that new cells replace
    removable = set(open(args.removable).read().split()) if args.removable else set()
    fill_removed = [name for name in removed if name in removable and FILL.match(start_cells[name][0])]
    base_removed = [name for name in removed if name not in fill_removed]
    fill_added = [name for name in added if FILL.match(result_cells[name][0])]
    print(f"compare: {len(added) - len(fill_added)} cells added, {len(fill_added)} fill cells added, "
          f"{len(fill_removed)} fill cells removed, {len(rerouted)} nets rerouted")
    for label, names in (("base cells removed", base_removed), ("base cells resized", resized),
                         ("base cells moved", moved)):
        print(f"compare: {label} {len(names)}{': ' if names else ''}{' '.join(sorted(names)[:10])}")
    if base_removed or resized or moved:
        print("compare: FAIL, base cells moved, were removed or resized")
        sys.exit(1)
    print("compare: PASS, every base cell in its place, only fill under new cells removed")


if __name__ == "__main__":
    main()
