#!/usr/bin/env python3
# Names of the changed RTL's registers for the spare flops of a patch

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, help="TSV of spare flop and patch register, from the patch stage")
    parser.add_argument("--names", required=True,
                        help="words PATCH_REGISTER=RTL_REGISTER@FIRST_BIT, one for each register of the patch")
    parser.add_argument("--netlist", required=True, help="netlist of the changed RTL")
    parser.add_argument("--out", required=True, help="TSV of spare flop and the netlist's register name")
    args = parser.parse_args()

    names = {}
    for word in args.names.split():
        patch, _, target = word.partition("=")
        register, _, first = target.partition("@")
        names[patch] = (register, int(first or 0))
    instances = set(name.lstrip("\\") for name in re.findall(r"^\s*\w+\s+(\\?\S+)\s*\(", open(args.netlist).read(), re.M))

    lines = []
    for line in open(args.registers):
        spare, register = line.rstrip("\n").split("\t")
        match = re.match(r"^(\w+)\[(\d+)\]", register)
        if not match or match.group(1) not in names:
            sys.exit(f"patch_register_names: no name given for {register}")
        target, first = names[match.group(1)]
        prefix = f"{target}[{first + int(match.group(2))}]"
        found = [name for name in instances if name == prefix or name.startswith(prefix + "$")]
        if len(found) != 1:
            sys.exit(f"patch_register_names: {len(found)} registers named {prefix} in {args.netlist}")
        lines.append(f"{spare}\t{found[0]}\n")
    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"patch_register_names: {len(lines)} spare flops named after {args.netlist}")


if __name__ == "__main__":
    main()
