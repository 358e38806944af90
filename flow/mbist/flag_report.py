#!/usr/bin/env python3
"""Chain and position of the 16 self-test fail flags in a routed netlist, by macro index."""

import argparse
import re
import sys

from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from scan_chains import chain_positions, read_netlist  # noqa: E402

FLAG = re.compile(r"^(?:u_level0\.g_macro\[(\d+)\]|u_coarse\.u_bank\.g_macro\[(\d+)\])\.u_mbist_compare\.flag\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", action="store_true", help="print +flagI=CHAIN:POSITION for a bench")
    arguments = parser.parse_args()

    cells, flops, loads = read_netlist(arguments.netlist)
    position = chain_positions(cells, flops, loads)
    flags = {}
    for name in flops:
        match = FLAG.match(name)
        if match:
            index = int(match.group(1)) if match.group(1) is not None else 12 + int(match.group(2))
            if index in flags:
                sys.exit(f"two flags for macro {index}: {flags[index]} and {name}")
            flags[index] = name
    if sorted(flags) != list(range(16)):
        sys.exit(f"flags found for macros {sorted(flags)}, not 0 to 15")
    missing = [name for name in flags.values() if name not in position]
    if missing:
        sys.exit(f"flags in no chain: {missing}")

    if arguments.plusargs:
        print(" ".join(f"+flag{index}={position[flags[index]][0]}:{position[flags[index]][1]}" for index in range(16)))
        return
    lengths = {}
    for chain, index in position.values():
        lengths[chain] = max(lengths.get(chain, 0), index + 1)
    for index in range(16):
        chain, place = position[flags[index]]
        kind = f"level-0 macro {index}" if index < 12 else f"coarse macro {index - 12}"
        print(f"flag {index:2d} ({kind}): chain {chain} position {place} of {lengths[chain]}, "
              f"{lengths[chain] - 1 - place} shifts to scan_out")


if __name__ == "__main__":
    main()
