#!/usr/bin/env python3
# ECO netlist: the base's synthesized netlist with the synthesized patch put in at its taps

import argparse
import gzip
import re
import sys
from pathlib import Path

CELL = re.compile(r"^  (\S+) (\\\S+ |\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
ELEMENT = re.compile(r"\\\S+ |[^\s,{}]+")


def log(message):
    print(f"eco_netlist: {message}", flush=True)


def plain(name):
    """Instance or net name without the escape and its closing space."""
    return name[1:].rstrip() if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def output_pins(libraries):
    """Output pins of each cell of the Liberty files."""
    outputs = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M):
            start = cell.end()
            following = re.search(r"^\s*cell\s*\(", text[start:], re.M)
            body = text[start:start + following.start()] if following else text[start:]
            pins = set()
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                    pins.add(pin.group(1))
            outputs[cell.group(1)] = pins
    return outputs


class Netlist:
    """A flat netlist as synthesis writes it: one cell a block, one pin a line."""

    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines()
        self.cells = {}
        self.end = None
        current = None
        for number, line in enumerate(self.lines):
            match = CELL.match(line)
            if match and not line.lstrip().startswith(("module", "input", "output", "wire")):
                current = {"master": match.group(1), "name": plain(match.group(2)), "pins": {}, "lines": {}}
                self.cells[current["name"]] = current
                continue
            if current is not None:
                pin = PIN.match(line)
                if pin:
                    current["pins"][pin.group(1)] = [plain(item) for item in ELEMENT.findall(pin.group(2))]
                    current["lines"][pin.group(1)] = number
                elif line.strip() == ");":
                    current = None
            if line.strip() == "endmodule":
                self.end = number
        if self.end is None:
            raise SystemExit("eco_netlist: no endmodule")

    def index(self, outputs):
        """Map each net to its driving pin."""
        self.outputs = outputs
        self.driver = {}
        for cell in self.cells.values():
            known = outputs.get(cell["master"])
            if known is None:
                raise SystemExit(f"eco_netlist: no Liberty cell {cell['master']} for {cell['name']}")
            for pin, nets in cell["pins"].items():
                if pin in known:
                    for net in nets:
                        self.driver[net] = (cell, pin)

    def inputs_of(self, cell):
        return [pin for pin in cell["pins"] if pin not in self.outputs[cell["master"]]]


def is_buffer(cell):
    return re.match(r"(BUF|INV|HB)", cell["master"]) is not None


def source_of(netlist, net):
    """Follow a net back through buffers and inverters to its driving pin, counting the inverters."""
    inverted = False
    while True:
        found = netlist.driver.get(net)
        if found is None:
            return None, inverted
        cell, pin = found
        if not is_buffer(cell):
            return found, inverted
        if cell["master"].startswith("INV"):
            inverted = not inverted
        net = cell["pins"][netlist.inputs_of(cell)[0]][0]


def level_entry(netlist, net, register):
    """Input pins, within four cells of logic back from a macro pin, that read the register through
    buffers and inverters alone."""
    entries = []
    frontier = [net]
    for _ in range(4):
        following = []
        for net in frontier:
            found, _ = source_of(netlist, net)
            if found is None:
                continue
            cell = found[0]
            if cell["master"].startswith(("DFF", "SDF", "fakeram", "ICG")):
                continue
            for pin in netlist.inputs_of(cell):
                source, inverted = source_of(netlist, cell["pins"][pin][0])
                if source is not None and source[0] is register:
                    entries.append((cell, pin, inverted))
                else:
                    following.append(cell["pins"][pin][0])
        frontier = following
        if not frontier:
            break
    return entries


def find_register(netlist, pattern):
    found = {}
    expression = re.compile(pattern)
    for name, cell in netlist.cells.items():
        match = expression.match(name)
        if match:
            if cell["master"].startswith("DFF") and "QN" not in cell["pins"]:
                raise SystemExit(f"eco_netlist: register {name} has no QN pin")
            found[match.group(1) if expression.groups else ""] = cell
    return found


def find_taps(netlist):
    """Each level bit's register and the write multiplexer pin where it enters, S1 first."""
    slots = {int(bit): cell for bit, cell in find_register(netlist, r"^u_results\.slot_q\[(\d+)\]").items()}
    taps = []
    for bank in (1, 0):
        macro = netlist.cells[f"u_state_ram{bank}.u_macro"]
        data = macro["pins"]["wd_in"]
        for slot in range(7, -1, -1):
            for bit in range(9, -1, -1):
                index = 10 * (8 * bank + slot) + bit
                register = slots[224 * bank + 28 * slot + bit]
                entries = level_entry(netlist, data[len(data) - 1 - (16 * slot + bit)], register)
                if len(entries) != 1:
                    raise SystemExit(f"eco_netlist: {len(entries)} entries of {register['name']} in front of "
                                     f"u_state_ram{bank}.u_macro wd_in[{16 * slot + bit}]")
                cell, pin, inverted = entries[0]
                taps.append({"level": index, "register": register["name"], "cell": cell, "pin": pin,
                             "net": cell["pins"][pin][0], "reads_inverted": not inverted})
    return taps


def parse_patch(path):
    """Ports and cells of the synthesized patch."""
    text = Path(path).read_text()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        size = 1
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            size = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, size)
    cells = []
    for block in re.finditer(r"^  (\S+) (\\\S+ |\S+)\s*\(\n(.*?)\n  \);", text, re.M | re.S):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", block.group(3)):
            pins[pin] = net.strip()
        cells.append((block.group(1), plain(block.group(2)), pins))
    if "assign" in re.sub(r"//[^\n]*", "", text).split():
        raise SystemExit("eco_netlist: the patch netlist holds assign statements")
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the base's synthesized netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--taps", help="write the level taps here")
    parser.add_argument("--invert", help="write the patch's LEVEL_INVERT parameter here")
    parser.add_argument("--patch", help="the synthesized patch")
    parser.add_argument("--names", default="", help="patch register=netlist register@first bit, separated by spaces")
    parser.add_argument("--swap-taps", default="", help="LEVEL,LEVEL: exchange two taps, for a wrong netlist")
    parser.add_argument("--invert-tap", type=int, help="LEVEL: feed the tap's entry pin the complement of the patch's "
                        "output, for a wrong netlist")
    parser.add_argument("--invert-register", help="REGISTER: put an inverter after the register's output, which every "
                        "reader then sees, for a wrong netlist")
    parser.add_argument("--out", help="the ECO netlist")
    args = parser.parse_args()

    # Read the base netlist and find the taps
    log(f"reading {args.netlist}")
    netlist = Netlist(args.netlist)
    netlist.index(output_pins(args.liberty))
    log(f"{len(netlist.cells)} cells")
    taps = find_taps(netlist)
    log(f"{len(taps)} level entries, {sum(tap['reads_inverted'] for tap in taps)} of them inverted")
    if args.taps:
        with open(args.taps, "w") as out:
            out.write("level\tregister\tentry\tentry_net\tinverted\n")
            for tap in taps:
                out.write(f"{tap['level']}\t{tap['register']}\t{tap['cell']['name']}/{tap['pin']}\t{tap['net']}\t"
                          f"{int(tap['reads_inverted'])}\n")
    if args.invert:
        Path(args.invert).write_text("160'b" + "".join(str(int(tap["reads_inverted"])) for tap in taps) + "\n")
    if not args.patch:
        return 0

    # Bind the patch ports to the base's nets
    by_level = {tap["level"]: tap for tap in taps}
    if args.swap_taps:
        first, second = (int(value) for value in args.swap_taps.split(","))
        by_level[first], by_level[second] = by_level[second], by_level[first]
        log(f"level taps {first} and {second} exchanged")
    port_nets = {"clk": "clk"}
    for port, pattern in (("reset_q_n", r"^u_reset_sync\.reset_q\$"), ("data_q_n", r"^u_config\.data_q\[(\d+)\]"),
                          ("slot_q_n", r"^u_results\.slot_q\[(\d+)\]")):
        for bit, cell in find_register(netlist, pattern).items():
            port_nets[f"{port}[{bit}]" if bit else port] = cell["pins"]["QN"][0]
    for port, gate in (("shadow_enable", "u_config.u_shadow_clock_gate.u_cell"),
                       ("active_enable", "u_config.u_active_clock_gate.u_cell")):
        port_nets[port] = netlist.cells[gate]["pins"]["ENA"][0]
    for level, tap in by_level.items():
        port_nets[f"level_in[{level}]"] = tap["net"]
        port_nets[f"level[{level}]"] = f"level_max_patch.level[{level}]"

    # Name the patch's registers as the changed RTL does
    renames = {}
    for item in args.names.split():
        register, target = item.split("=")
        target_name, first = target.split("@")
        renames[register] = (target_name, int(first))

    ports, cells = parse_patch(args.patch)
    new_nets = set()

    def net_of(net):
        name = net.replace(" ", "")
        if name.startswith("\\"):
            name = name[1:]
        if name in port_nets:
            return port_nets[name]
        if name in ports:
            return port_nets[name]
        if re.fullmatch(r"1'b[01]", name):
            raise SystemExit(f"eco_netlist: the patch ties a pin to {name}")
        new_nets.add(f"level_max_patch.{name}")
        return f"level_max_patch.{name}"

    text = []
    registers = 0
    for master, name, pins in cells:
        match = re.match(r"^(\w+)\[(\d+)\](.*)$", name)
        if match and match.group(1) in renames:
            target_name, first = renames[match.group(1)]
            cell_name = f"{target_name}[{first + int(match.group(2))}]{match.group(3)}"
            registers += 1
        else:
            cell_name = f"level_max_patch.{name}"
        connections = ",\n".join(f"    .{pin}({escaped(net_of(net))})" for pin, net in pins.items())
        text.append(f"  {master} {escaped(cell_name)} (\n{connections}\n  );")
    new_nets.update(f"level_max_patch.level[{level}]" for level in by_level)
    if registers != 2 * 10:
        raise SystemExit(f"eco_netlist: {registers} patch registers renamed, 20 expected")

    # Put an inverter between the patch's output and one entry pin
    entry_nets = {level: port_nets[f"level[{level}]"] for level in by_level}
    if args.invert_tap is not None:
        level = args.invert_tap
        if level not in by_level:
            raise SystemExit(f"eco_netlist: no level tap {level}")
        inverted = f"level_max_patch.level_inverted[{level}]"
        new_nets.add(inverted)
        text.append(f"  INVx1_ASAP7_75t_SL {escaped(f'level_max_patch.invert_tap_{level}')} (\n"
                    f"    .A({escaped(entry_nets[level])}),\n    .Y({escaped(inverted)})\n  );")
        entry_nets[level] = inverted
        log(f"level tap {level} inverted")

    # Put an inverter between a register and all its readers, the patch's among them
    lines = list(netlist.lines)
    if args.invert_register:
        found = [cell for name, cell in netlist.cells.items()
                 if name == args.invert_register or name.startswith(f"{args.invert_register}$")]
        if len(found) != 1 or "QN" not in found[0]["pins"]:
            raise SystemExit(f"eco_netlist: {len(found)} registers {args.invert_register} with a QN pin")
        register = found[0]
        output = register["pins"]["QN"][0]
        source = f"{output}_before_inverter"
        number = register["lines"]["QN"]
        if f".QN({escaped(output)})" not in lines[number]:
            raise SystemExit(f"eco_netlist: unexpected pin line {lines[number].strip()}")
        lines[number] = lines[number].replace(f".QN({escaped(output)})", f".QN({escaped(source)})")
        new_nets.add(source)
        text.append(f"  INVx1_ASAP7_75t_SL {escaped(register['name'] + '_inverter')} (\n"
                    f"    .A({escaped(source)}),\n    .Y({escaped(output)})\n  );")
        log(f"register {register['name']} read inverted")

    # Move each entry pin onto the patch's output
    for level, tap in by_level.items():
        cell = tap["cell"]
        number = cell["lines"][tap["pin"]]
        old = f".{tap['pin']}({escaped(tap['net'])})"
        if old not in lines[number]:
            raise SystemExit(f"eco_netlist: unexpected pin line {lines[number].strip()}")
        lines[number] = lines[number].replace(old, f".{tap['pin']}({escaped(entry_nets[level])})")

    # Declare the new nets ahead of the first cell, and add the patch's cells at the end
    first_cell = min(min(cell["lines"].values()) for cell in netlist.cells.values() if cell["lines"]) - 1
    declarations = [f"  wire {escaped(net)};" for net in sorted(new_nets)]
    body = lines[:first_cell] + declarations + lines[first_cell:netlist.end] + text + lines[netlist.end:]
    Path(args.out).write_text("\n".join(body) + "\n")
    log(f"{args.out}: {len(cells)} patch cells, {registers} of them registers, {len(by_level)} entry pins moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
