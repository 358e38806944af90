#!/usr/bin/env python3
"""Writes a broken copy of revision R's final DEF for the comparison's failure run: one of
revision R's own cells resized and another moved 25 um."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().split("\n")
    unit = None
    done = set()
    section = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["UNITS"]:
            unit = int(words[3])
        elif words[:1] == ["COMPONENTS"]:
            section = "COMPONENTS"
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS":
            placed = re.match(r"(\s*- (u_coring\.retain_\S+) (sg13g2_nand2_1) .*\( )(\d+) (\d+)( \).*)", line)
            if not placed:
                continue
            head, name, master, x, y, tail = placed.groups()
            if "resized" not in done:
                lines[index] = line.replace(master, "sg13g2_nand2_2", 1)
                done.add("resized")
            elif "moved" not in done:
                lines[index] = f"{head}{int(x) + 25 * unit} {y}{tail}"
                done.add("moved")
    if unit is None or done != {"resized", "moved"}:
        print(f"break_def: found no place for {sorted({'resized', 'moved'} - done)}")
        return 1
    open(target, "w").write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
