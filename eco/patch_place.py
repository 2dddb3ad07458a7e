#!/usr/bin/env python3
# Assignment of patch cells to spare cells

import argparse
import json
import sys


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("problem", help="JSON with the patch cells, the fixed pin places of each net and the free spares")
    parser.add_argument("--out", required=True, help="TSV of patch cell, spare cell and distance to its logic")
    parser.add_argument("--passes", type=int, default=12)
    args = parser.parse_args()

    problem = json.load(open(args.problem))
    cells = problem["cells"]
    anchors = {net: [tuple(point) for point in points] for net, points in problem["anchors"].items()}
    spares = {kind: [(name, (x, y)) for name, x, y in places] for kind, places in problem["spares"].items()}
    weights = problem.get("weights", {})

    # Weigh each net by the longest chain of patch cells through it, so that a long compare is kept close
    # A flop ends the chain at its input and starts one at its output.
    drivers = {cell["output"]: index for index, cell in enumerate(cells)}
    readers = {}
    for index, cell in enumerate(cells):
        for net in cell["nets"]:
            if net != cell["output"]:
                readers.setdefault(net, []).append(index)
    before_depth = {}
    after_depth = {}

    def depth_before(net):
        if net not in before_depth:
            before_depth[net] = 0
            index = drivers.get(net)
            if index is not None and cells[index]["kind"] != "flop":
                before_depth[net] = 1 + max((depth_before(other) for other in cells[index]["nets"]
                                             if other != net), default=0)
        return before_depth[net]

    def depth_after(net):
        if net not in after_depth:
            after_depth[net] = 0
            for index in readers.get(net, []):
                if cells[index]["kind"] != "flop":
                    after_depth[net] = max(after_depth[net], 1 + depth_after(cells[index]["output"]))
        return after_depth[net]

    sys.setrecursionlimit(10000)
    through = {net: depth_before(net) + depth_after(net) for cell in cells for net in cell["nets"]}
    deepest = max(through.values(), default=1) or 1
    weights = {net: weight * (1 + 4 * (through.get(net, 0) / deepest) ** 4) for net, weight in weights.items()}
    for net, depth in through.items():
        weights.setdefault(net, 1 + 4 * (depth / deepest) ** 4)
    print(f"patch_place: deepest chain {deepest} cells", file=sys.stderr)

    # Leave out nets that join only one pin
    nets = {}
    for index, cell in enumerate(cells):
        for net in cell["nets"]:
            nets.setdefault(net, []).append(index)
    nets = {net: members for net, members in nets.items() if len(members) + len(anchors.get(net, [])) > 1}
    cell_nets = [[net for net in cell["nets"] if net in nets] for cell in cells]

    # Check that every type has enough free spares
    demand = {}
    for cell in cells:
        demand[cell["kind"]] = demand.get(cell["kind"], 0) + 1
    short = {kind: (count, len(spares.get(kind, []))) for kind, count in demand.items() if count > len(spares.get(kind, []))}
    if short:
        for kind, (count, free) in sorted(short.items()):
            print(f"patch_place: {count} {kind} needed, {free} free", file=sys.stderr)
        sys.exit(1)

    # Find a place for each cell between its fixed pins and its neighbours
    # Cells start at the mean of all fixed pins and move to the mean of their nets' other pins.
    everything = [point for points in anchors.values() for point in points]
    places = [centroid(everything)] * len(cells)
    for _ in range(60):
        moved = []
        for index in range(len(cells)):
            total = 0.0
            x_sum = 0.0
            y_sum = 0.0
            for net in cell_nets[index]:
                others = [places[member] for member in nets[net] if member != index] + anchors.get(net, [])
                if others:
                    weight = weights.get(net, 1)
                    x, y = centroid(others)
                    x_sum += weight * x
                    y_sum += weight * y
                    total += weight
            moved.append((x_sum / total, y_sum / total) if total else places[index])
        places = moved

    # Give each cell the nearest free spare of its type, cells with fixed pins first
    fixed_pins = [sum(len(anchors.get(net, [])) for net in cell_nets[index]) for index in range(len(cells))]
    order = sorted(range(len(cells)), key=lambda index: (-min(fixed_pins[index], 2), cells[index]["name"]))
    free = {kind: list(places_of_kind) for kind, places_of_kind in spares.items()}
    assigned = [None] * len(cells)
    for index in order:
        kind = cells[index]["kind"]
        best = min(range(len(free[kind])), key=lambda spare: distance(free[kind][spare][1], places[index]))
        assigned[index] = free[kind].pop(best)

    # Refine by moves to free spares and swaps between cells of one type, while the wire length falls
    def net_length(net, override=None):
        points = list(anchors.get(net, []))
        for member in nets[net]:
            points.append(override[1] if override and override[0] == member else assigned[member][1])
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return (max(xs) - min(xs) + max(ys) - min(ys)) * weights.get(net, 1)

    def cell_length(index, place=None):
        return sum(net_length(net, (index, place) if place else None) for net in cell_nets[index])

    by_kind = {}
    for index, cell in enumerate(cells):
        by_kind.setdefault(cell["kind"], []).append(index)
    total = sum(net_length(net) for net in nets)
    print(f"patch_place: greedy assignment, {total:.1f} um of wire (half perimeters)", file=sys.stderr)
    for step in range(args.passes):
        changes = 0
        for index in range(len(cells)):
            kind = cells[index]["kind"]
            target = centroid([point for net in cell_nets[index]
                               for point in anchors.get(net, []) + [assigned[member][1] for member in nets[net] if member != index]]
                              or [assigned[index][1]])
            before = cell_length(index)

            # Try the free spares nearest the cell's ideal place
            candidates = sorted(range(len(free[kind])), key=lambda spare: distance(free[kind][spare][1], target))[:6]
            best_gain, best_spare = 0.0, None
            for spare in candidates:
                gain = before - cell_length(index, free[kind][spare][1])
                if gain > best_gain + 1e-9:
                    best_gain, best_spare = gain, spare
            if best_spare is not None:
                old = assigned[index]
                assigned[index] = free[kind].pop(best_spare)
                free[kind].append(old)
                changes += 1
                continue

            # Try swaps with the cells of the same type nearest the ideal place
            others = sorted((other for other in by_kind[kind] if other != index),
                            key=lambda other: distance(assigned[other][1], target))[:6]
            for other in others:
                shared = set(cell_nets[index]) | set(cell_nets[other])
                old = sum(net_length(net) for net in shared)
                assigned[index], assigned[other] = assigned[other], assigned[index]
                if sum(net_length(net) for net in shared) < old - 1e-9:
                    changes += 1
                    break
                assigned[index], assigned[other] = assigned[other], assigned[index]
        total = sum(net_length(net) for net in nets)
        print(f"patch_place: refinement pass {step + 1}, {changes} moves and swaps, {total:.1f} um of wire", file=sys.stderr)
        if not changes:
            break

    # Write each cell's spare and its distance from the mean of the pins that it joins
    with open(args.out, "w") as out:
        out.write("cell\tspare\tdistance\n")
        for index, cell in enumerate(cells):
            points = [point for net in cell_nets[index]
                      for point in anchors.get(net, []) + [assigned[member][1] for member in nets[net] if member != index]]
            gap = distance(assigned[index][1], centroid(points)) if points else 0.0
            out.write(f"{cell['name']}\t{assigned[index][0]}\t{gap:.1f}\n")


if __name__ == "__main__":
    main()
