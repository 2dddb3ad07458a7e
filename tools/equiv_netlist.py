#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--rename", help="TSV of instance and new name, for registers that another netlist names otherwise")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Find the top module's port list
header = re.search(r"\bmodule\s+\\?" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"equiv: no module {args.top} in {args.netlist}")
if re.search(r"\b(input|output|inout)\b", header.group(1)):
    sys.exit(f"equiv: the header of {args.top} declares its ports in place, which this copy does not handle")
ports = [name.strip() for name in header.group(1).split(",")]

# Turn each removed output into an inner wire
body_start = header.end()
body_end = text.index("endmodule", body_start)
body = text[body_start:body_end]
for port in args.remove_port:
    if port not in ports:
        sys.exit(f"equiv: {args.top} has no port {port}")
    ports.remove(port)
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    if not declaration.search(body):
        sys.exit(f"equiv: {port} is not an output of {args.top}")
    if re.search(r"^\s*wire\s+(?:\[[^]]*\]\s*)?" + re.escape(port) + r"\s*;", body, re.M):
        body = declaration.sub("", body, count=1)
    else:
        body = declaration.sub(r"\1wire\2" + port + ";", body, count=1)
    print(f"equiv: {port} removed from the netlist copy")

# Drop the tap, filler and decap cells, which have no signal pins
physical = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*\n", re.M)
body, dropped = physical.subn("", body)
if dropped:
    print(f"equiv: {dropped} tap, filler and decap cells without pins dropped")

# Give the listed instances their new names
if args.rename:
    for line in open(args.rename):
        old, new = line.rstrip("\n").split("\t")
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        body, count = pattern.subn(lambda match: match.group(1) + "\\" + new + " " + match.group(2), body)
        if count != 1:
            sys.exit(f"equiv: {count} instances named {old}")
    print(f"equiv: instances renamed as {args.rename} lists")

port_list = ",\n    ".join(ports)
text = text[:header.start(1)] + port_list + text[header.end(1):body_start] + body + text[body_end:]
with open(args.output, "w") as copy:
    copy.write(text)
