#!/usr/bin/env python3
# Synthesis rounds that fit the patch's cell types to the free spares

import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from liberty_subset import factors_of, write_subset  # noqa: E402


def free_spares(path):
    free = Counter()
    for line in open(path):
        master, count = line.split()
        free["flop" if master.startswith("SDF") else master] += int(count)
    return free


def used_cells(netlist):
    used = Counter(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist.read_text(), re.M))
    for master in list(used):
        if master.startswith("DFF"):
            used["flop"] += used.pop(master)
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path, help="patch folder, with spares.tsv")
    parser.add_argument("--cell", action="append", default=[], help="cell that synthesis may use")
    parser.add_argument("--factors", default="", help="NAME=FACTOR words of the first round")
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--step", type=float, default=1.1, help="factor on the area of the type that binds")
    parser.add_argument("--parameters", default="", help="NAME=VALUE words of the patch's parameters")
    parser.add_argument("--synthesis", required=True, help="shell command that writes DIR/patch.v from DIR/lib")
    parser.add_argument("libraries", nargs="+", type=Path)
    args = parser.parse_args()

    # Each round takes the share of the free spares of the type that the patch uses most of, the share that
    # sets how far from its logic the patch must reach. The round with the lowest share stands.
    free = free_spares(args.dir / "spares.tsv")
    words = args.factors.split()
    best = None
    for round_number in range(1, args.rounds + 1):
        factors = factors_of(args.cell, words)
        shutil.rmtree(args.dir / "lib", ignore_errors=True)
        write_subset(args.libraries, factors, args.dir / "lib")
        run = subprocess.run(args.synthesis, shell=True, capture_output=True, text=True,
                             env=dict(os.environ, PATCH_PARAMETERS=args.parameters))
        if run.returncode:
            sys.exit(f"patch_fit: synthesis failed in round {round_number}, see {args.dir}/synth.log")
        used = used_cells(args.dir / "patch.v")
        shares = {master: count / free[master] if free[master] else float("inf") for master, count in used.items()}
        binding = max(shares, key=shares.get)
        print(f"patch_fit: round {round_number}, {sum(used.values())} cells, {used[binding]} {binding} of "
              f"{free[binding]} free ({100 * shares[binding]:.0f}%), area factors {' '.join(words) or 'none'}")
        if best is None or shares[binding] < best[0]:
            best = (shares[binding], round_number, list(words), used)
            shutil.copy(args.dir / "patch.v", args.dir / "patch_best.v")
            shutil.copy(args.dir / "synth.log", args.dir / "synth_best.log")

        # Price the binding type and every type that is short higher for the next round
        raised = {binding} | {master for master, share in shares.items() if share > 1}
        if "flop" in raised and shares["flop"] > 1:
            sys.exit("patch_fit: too few spare flops, which no price changes")
        current = dict(word.split("=") for word in words)
        for master in raised - {"flop"}:
            name = master.split("_ASAP7")[0]
            current[name] = f"{float(current.get(name, 1.0)) * args.step:.4f}"
        words = [f"{name}={value}" for name, value in sorted(current.items())]

    share, round_number, words, used = best
    shutil.copy(args.dir / "patch_best.v", args.dir / "patch.v")
    shutil.copy(args.dir / "synth_best.log", args.dir / "synth.log")
    for master, count in sorted(used.items()):
        print(f"patch_fit: {count:5d} {master} of {free[master]} free")
    print(f"patch_fit: round {round_number} stands, with area factors {' '.join(words) or 'none'}")
    if share > 1:
        sys.exit("patch_fit: no round fitted the free spares")


if __name__ == "__main__":
    main()
