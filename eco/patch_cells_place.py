#!/usr/bin/env python3
"""Places of new patch cells beside the logic they serve"""

import argparse
import json


def mean(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def settle(cells, places, fixed, anchors, weights, passes):
    """Move each free cell to the weighted mean of the other pins of its nets, pass after pass."""
    members = {}
    for index, cell in enumerate(cells):
        for net in cell["nets"]:
            members.setdefault(net, []).append(index)
    for _ in range(passes):
        for index, cell in enumerate(cells):
            if index in fixed:
                continue
            total_x = total_y = total_weight = 0.0
            for net in cell["nets"]:
                points = list(anchors.get(net, [])) + [places[other] for other in members[net] if other != index]
                if not points:
                    continue
                weight = weights.get(net, 1.0) / len(points) ** 0.5
                x, y = mean(points)
                total_x += weight * x
                total_y += weight * y
                total_weight += weight
            if total_weight:
                places[index] = (total_x / total_weight, total_y / total_weight)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("problem", help="JSON with the patch cells, the fixed pin places of each net and the free spare flops")
    parser.add_argument("--out", required=True, help="TSV of patch cell, x and y in um, and the spare flop that holds it")
    parser.add_argument("--passes", type=int, default=200)
    args = parser.parse_args()

    problem = json.load(open(args.problem))
    cells = problem["cells"]
    anchors = {net: [tuple(point) for point in points] for net, points in problem["anchors"].items()}
    weights = problem.get("weights", {})
    spare_flops = [(name, (x, y)) for name, x, y in problem["spare_flops"]]

    # Start every cell at the mean of the base pins that its nets meet
    everywhere = mean([point for points in anchors.values() for point in points])
    places = []
    for cell in cells:
        points = [point for net in cell["nets"] for point in anchors.get(net, [])]
        places.append(mean(points) if points else everywhere)
    settle(cells, places, set(), anchors, weights, args.passes)
    print(f"patch_cells_place: {len(cells)} cells settled in {args.passes} passes")

    # Give each register the free spare flop nearest its place, then settle the rest around them
    flops = [index for index, cell in enumerate(cells) if cell["kind"] == "flop"]
    if len(flops) > len(spare_flops):
        raise SystemExit(f"patch_cells_place: {len(flops)} registers, {len(spare_flops)} free spare flops")
    pairs = sorted((distance(places[index], place), index, name, place)
                   for index in flops for name, place in spare_flops)
    holder = {}
    taken = set()
    for length, index, name, place in pairs:
        if index in holder or name in taken:
            continue
        holder[index] = name
        taken.add(name)
        print(f"patch_cells_place: {cells[index]['name']} on {name}, {length:.1f} um from its place")
        places[index] = place
    settle(cells, places, set(flops), anchors, weights, args.passes)

    with open(args.out, "w") as out:
        out.write("cell\tx\ty\tspare\n")
        for index, cell in enumerate(cells):
            out.write(f"{cell['name']}\t{places[index][0]:.3f}\t{places[index][1]:.3f}\t{holder.get(index, '')}\n")
    anchored = [distance(places[index], mean([point for net in cell["nets"] for point in anchors.get(net, [])]))
                for index, cell in enumerate(cells) if any(net in anchors for net in cell["nets"])]
    print(f"patch_cells_place: mean distance of an anchored cell from its base pins {sum(anchored) / len(anchored):.1f} um")


if __name__ == "__main__":
    main()
