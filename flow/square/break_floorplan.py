#!/usr/bin/env python3
"""Writes a broken copy of the square's placed DEF for the floorplan check's failure run:
one macro moved east by five sites, another turned from R0 to MX, a stream-in pin moved
400 um south and one ordinary cell moved into the gap between the macros."""

import re
import sys


def main():
    source, target, gap_x = sys.argv[1], sys.argv[2], int(sys.argv[3])
    lines = open(source).read().split("\n")
    done = set()
    section = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["PINS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS":
            placed = re.match(r"(\s*- \S+ (\S+) .*\( )(\d+) (\d+)( \) (\S+).*)", line)
            if not placed:
                continue
            head, master, x, y, tail, orientation = placed.groups()
            if master.startswith("RM_IHPSG13_") and "moved" not in done:
                lines[index] = f"{head}{int(x) + 2400} {y}{tail}"
                done.add("moved")
            elif master.startswith("RM_IHPSG13_") and orientation == "N" and "turned" not in done:
                lines[index] = f"{head}{x} {y}{tail}".replace(") N ", ") FS ", 1)
                done.add("turned")
            elif master.startswith("sg13g2_nand2_") and "cell" not in done:
                macro_y = next(int(m.group(1)) for m in (re.match(r".*RM_IHPSG13_\S+ .*\( \d+ (\d+) \)", other)
                                                         for other in lines) if m)
                lines[index] = f"{head}{gap_x} {macro_y + 37800}{tail}"
                done.add("cell")
        elif section == "PINS" and "pin" not in done and line.strip().startswith("- in_quad"):
            following = next(other for other in range(index, len(lines)) if "PLACED (" in lines[other])
            placed = re.match(r"(.*PLACED \( )(\d+) (\d+)( \).*)", lines[following])
            head, x, y, tail = placed.groups()
            lines[following] = f"{head}{x} {int(y) - 400000}{tail}"
            done.add("pin")
    wanted = {"moved", "turned", "cell", "pin"}
    if done != wanted:
        print(f"break_floorplan: found no place for {sorted(wanted - done)}")
        return 1
    open(target, "w").write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
