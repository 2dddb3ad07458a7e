#!/usr/bin/env python3
# Patch netlist as Tcl lists for the patch stage

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[(){},;.\[\]:]")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return [match.group(0) for match in TOKEN.finditer(text)]


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def parse(text):
    """Return the ports as (name, direction, width) and the cells as (name, master, {pin: net})."""
    words = tokens(text)
    position = words.index(";") + 1
    ports = []
    cells = []
    while position < len(words):
        word = words[position]
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            end = words.index(";", position)
            declaration = words[position + 1:end]
            width = 1
            if declaration and declaration[0] == "[":
                width = abs(int(declaration[1]) - int(declaration[3])) + 1
                declaration = declaration[5:]
            if word != "wire":
                for name in declaration:
                    if name != ",":
                        ports.append((name_of(name), word, width))
            position = end + 1
            continue
        if word == "assign":
            raise SystemExit(f"patch_netlist: assign statements are not supported ({' '.join(words[position:position + 6])})")

        # Cell instance with pins connected by name
        master, name = word, name_of(words[position + 1])
        position += 3
        pins = {}
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            pin = words[position + 1]
            net = name_of(words[position + 3])
            position += 4
            if words[position] == "[":
                net += f"[{words[position + 1]}]"
                position += 3
            pins[pin] = net
            position += 1
        position += 2
        cells.append((name, master, pins))
    return ports, cells


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, cells = parse(open(args.netlist).read())
    with open(args.out, "w") as out:
        out.write("set patch_ports {\n")
        for name, direction, width in ports:
            out.write(f"  {{{name} {direction} {width}}}\n")
        out.write("}\nset patch_cells {\n")
        for name, master, pins in cells:
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins.items())
            out.write(f"  {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        out.write("}\n")
    print(f"patch_netlist: {len(cells)} cells, {len(ports)} ports")


if __name__ == "__main__":
    main()
