#!/usr/bin/env python3
"""Spare groups of a routed netlist and DEF: place, chain and position of each spare flop."""

import argparse
import collections
import math
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    flops = {}
    groups = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\").strip()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body.replace("\n", " "))}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
        match = re.match(r"(spare_\d+)_", name)
        if match:
            groups[match.group(1)].append(master)
        if master.startswith("sg13g2_sdf"):
            flops[name] = pins
    if not groups:
        sys.exit("no spare cells in " + arguments.netlist)

    # The next flop of a chain: through the buffers, inverters and delay cells that repair put
    # on the scan path, to the SCD pin that the net reaches
    def next_flop(net):
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads.get(current, []):
                master, pins = cells[name]
                if pin == "SCD" and name in flops:
                    return name
                if pin == "A" and re.match(r"sg13g2_(buf|dlygate|inv)", master):
                    frontier.append(pins.get("X") or pins.get("Y"))
        return None

    position = {}
    for chain in range(8):
        name = next_flop(f"scan_in[{chain}]")
        index = 0
        while name is not None and name not in position:
            position[name] = (chain, index)
            index += 1
            name = next_flop(flops[name].get("Q"))

    places = {}
    for line in open(arguments.def_file):
        match = re.match(r"\s*- (spare_\d+)_flop \S+ \+ \w+ \( (\d+) (\d+) \)", line)
        if match:
            places[match.group(1)] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)

    missing = [group for group in groups if group + "_flop" not in position or group not in places]
    if missing:
        sys.exit(f"spare flops without chain or place: {missing[:5]}")
    nearest = []
    for group, (x, y) in places.items():
        nearest.append(min(math.hypot(x - u, y - v) for other, (u, v) in places.items() if other != group))
    kinds = collections.Counter(master for masters in groups.values() for master in masters)
    print(f"spare groups {len(groups)}, cells {sum(kinds.values())}: " + ", ".join(f"{kinds[k]} {k}" for k in sorted(kinds)))
    print(f"nearest group {min(nearest):.0f} to {max(nearest):.0f} um, median {sorted(nearest)[len(nearest) // 2]:.0f} um")
    by_chain = collections.defaultdict(list)
    for group in groups:
        chain, index = position[group + "_flop"]
        by_chain[chain].append(index)
    for chain in sorted(by_chain):
        print(f"chain {chain}: spare flops at positions " + ", ".join(str(i) for i in sorted(by_chain[chain])))
    for group in sorted(groups, key=lambda g: int(g.split("_")[1])):
        chain, index = position[group + "_flop"]
        x, y = places[group]
        print(f"{group} at {x:.1f} {y:.1f} um, chain {chain} position {index}")


if __name__ == "__main__":
    main()
