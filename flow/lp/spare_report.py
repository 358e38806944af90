#!/usr/bin/env python3
"""Spare groups of a routed netlist and DEF: place, chain and position of each spare flop."""

import argparse
import collections
import math
import re
import sys

from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from scan_chains import chain_positions, read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    cells, flops, loads = read_netlist(arguments.netlist)
    groups = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        match = re.match(r"(spare_\d+)_", name)
        if match:
            groups[match.group(1)].append(master)
    if not groups:
        sys.exit("no spare cells in " + arguments.netlist)
    position = chain_positions(cells, flops, loads)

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
