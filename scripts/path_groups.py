#!/usr/bin/env python3
"""Group the failing endpoints that scripts/path_groups.tcl wrote, by unit and register.

A group is the pair of start and end registers (named without their bit indices) with their units.
For each group the table gives the endpoint count below 0 and below -50 ps, the worst slack, whether
the group starts at an SRAM, goes through a port or ends at a clock gate's enable, the worst path's
logic depth, and the split of that path into clock-to-output, cell, wire and clock delay. The clock
term is the launch clock arrival less the capture side's required time less the period, so it holds
the capture clock, the common-path credit, the setup time and the uncertainty:
slack = period - clock_to_output - cells - wires - clock term.

The script fails on a line it can't parse, on an empty input and on a split that doesn't add up.
"""
import argparse
import re
import sys
from collections import OrderedDict

UNITS = [
    (r"^g_lane\[\d+\]\.u_lane\.", "gain_lane"),
    (r"^g_lane\[\d+\]\.u_updater\.", "zone_updater"),
    (r"^g_lane\[\d+\]\.u_clock_gate\.", "lane clock gate"),
    (r"^g_capture\[\d+\]\.u_clock_gate\.", "capture clock gate"),
    (r"^u_config\.", "config_decoder"),
    (r"^u_results\.", "result_assembler"),
    (r"^u_window\.", "zone_window"),
    (r"^u_level_out\.", "level_streamer"),
    (r"^u_field_out\.", "field_streamer"),
    (r"^u_histogram_crossbar\.", "histogram_crossbar"),
    (r"^u_sequencer\.", "iteration_sequencer"),
    (r"^u_ingest\.", "histogram_ingest"),
    (r"^u_reset_sync\.", "reset_synchronizer"),
    (r"^u_(hist|state|field)_ram\d+\.", "SRAM wrapper"),
    (r"^(hist_capture_q|histogram_read_q)", "top capture"),
]


def unit_of(name, ref):
    if ref == "port":
        return "port " + re.sub(r"\[\d+\]$", "[*]", name)
    if ref.startswith("fakeram"):
        return "SRAM " + name.split(".")[0]
    for pattern, unit in UNITS:
        if re.search(pattern, name):
            return unit
    return "top"


def register_of(name, ref):
    if ref == "port":
        return re.sub(r"\[\d+\]$", "", name)
    cell = name.rsplit("/", 1)[0]
    cell = re.sub(r"\$.*$", "", cell)
    cell = re.sub(r"^g_lane\[\d+\]\.(u_lane|u_updater)\.", "", cell)
    cell = re.sub(r"^(u_\w+)\.", "", cell)
    return re.sub(r"\[\d+\]", "", cell)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("endpoints", help="the endpoint list of scripts/path_groups.tcl")
    parser.add_argument("--period", type=float, required=True, help="clock period in ps")
    parser.add_argument("--top", type=int, default=0, help="print only this many groups, worst first")
    parser.add_argument("--by", choices=["register", "unit"], default="register",
                        help="group by start and end register (the default) or by start and end unit alone")
    arguments = parser.parse_args()

    groups = OrderedDict()
    header = None
    rows = 0
    with open(arguments.endpoints) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                sys.exit(f"path_groups: line {number} has {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            try:
                for key in ("slack", "launch_clock", "capture_clock", "clock_to_output", "cell_delay",
                            "wire_delay", "required", "arrival"):
                    row[key] = float(row[key])
                row["cells"] = int(row["cells"])
                row["buffers"] = int(row["buffers"])
            except ValueError as error:
                sys.exit(f"path_groups: line {number}: {error}")
            start_unit = unit_of(row["startpoint"], row["start_ref"])
            end_unit = unit_of(row["endpoint"], row["end_ref"])
            if arguments.by == "unit":
                key = (start_unit, "", end_unit, "")
            else:
                key = (start_unit, register_of(row["startpoint"], row["start_ref"]),
                       end_unit, register_of(row["endpoint"], row["end_ref"]))
            group = groups.setdefault(key, {"below0": 0, "below50": 0, "worst": None})
            if row["slack"] < 0:
                group["below0"] += 1
            if row["slack"] < -50:
                group["below50"] += 1
            if group["worst"] is None or row["slack"] < group["worst"]["slack"]:
                group["worst"] = row
            rows += 1
    if rows == 0:
        sys.exit("path_groups: no endpoints in the list")

    failing = sum(group["below0"] for group in groups.values())
    print(f"{rows} endpoints listed in {len(groups)} groups, {failing} of them below 0 ps")
    print("\t".join(["start unit", "start register", "end unit", "end register", "below 0", "below -50",
                     "worst", "SRAM start", "port", "gate enable", "depth", "buffers", "clock to output",
                     "cells", "wires", "clock term"]))
    ordered = sorted(groups.items(), key=lambda item: item[1]["worst"]["slack"])
    if arguments.top:
        ordered = ordered[:arguments.top]
    for key, group in ordered:
        worst = group["worst"]
        clock_term = worst["launch_clock"] - (worst["required"] - arguments.period)
        if worst["start_ref"] == "port":
            clock_term = worst["arrival"] - worst["clock_to_output"] - worst["cell_delay"] - worst["wire_delay"] \
                - (worst["required"] - arguments.period)
        total = worst["clock_to_output"] + worst["cell_delay"] + worst["wire_delay"] + clock_term
        if abs(arguments.period - total - worst["slack"]) > 0.5:
            sys.exit(f"path_groups: the split of {worst['endpoint']} gives slack "
                     f"{arguments.period - total:.1f}, not {worst['slack']:.1f}")
        if arguments.by == "unit":
            key = (key[0], register_of(worst["startpoint"], worst["start_ref"]),
                   key[2], register_of(worst["endpoint"], worst["end_ref"]))
        print("\t".join([*key, str(group["below0"]), str(group["below50"]), f"{worst['slack']:.1f}",
                         "yes" if worst["start_ref"].startswith("fakeram") else "",
                         "yes" if worst["through_port"] == "1" else "",
                         "yes" if worst["end_ref"].startswith("ICG") else "",
                         str(worst["cells"]), str(worst["buffers"]), f"{worst['clock_to_output']:.1f}",
                         f"{worst['cell_delay']:.1f}", f"{worst['wire_delay']:.1f}", f"{clock_term:.1f}"]))


if __name__ == "__main__":
    main()
