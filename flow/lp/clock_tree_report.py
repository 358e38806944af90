#!/usr/bin/env python3
"""Clock tree of a routed layout: buffers, clock gates, levels to the registers and wire length."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)


def routed_length(def_file, nets):
    """Length of the routed wires of the given nets, from the DEF's NETS section."""
    total = 0.0
    units = 1000
    current = None
    in_nets = False
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if in_nets and line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
        if current not in nets:
            continue
        for segment in re.finditer(r"(?:ROUTED|NEW) \S+ (?:\S+ )?\( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)", line):
            x0, y0, x1, y1 = segment.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            total += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
    return total / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    cells = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(open(arguments.netlist).read()):
        name = name.lstrip("\\").strip()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body.replace("\n", " "))}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))

    buffers = collections.Counter()
    gates = 0
    clock_nets = set()
    sink_levels = collections.Counter()
    frontier = [("core_clk", 0)]
    seen = set()
    while frontier:
        net, level = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        clock_nets.add(net.replace("\\", ""))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "A" and re.match(r"sg13g2_(buf|inv)_", master):
                buffers[master] += 1
                frontier.append((pins.get("X") or pins.get("Y"), level + 1))
            elif pin == "CLK" and "slgcp" in master:
                gates += 1
                frontier.append((pins["GCLK"], level + 1))
            elif pin in ("CLK", "A_CLK"):
                sink_levels[level] += 1
    if not sink_levels:
        sys.exit("no clock sink reached from core_clk in " + arguments.netlist)
    length = routed_length(arguments.def_file, clock_nets)
    levels = sorted(sink_levels)
    print(f"clock tree {arguments.title}: core_clk, {sum(buffers.values())} buffers and inverters, {gates} clock gates, "
          f"{sum(sink_levels.values())} sinks, {levels[0]} to {levels[-1]} cells from the port to a sink, "
          f"{length:.0f} um of routed clock wire on {len(clock_nets)} nets")
    print("  " + ", ".join(f"{count} {master}" for master, count in sorted(buffers.items())))


if __name__ == "__main__":
    main()
