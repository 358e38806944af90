#!/usr/bin/env python3
"""Writes a broken copy of a final DEF for the ECO check's failure run: one macro, one
pin and one ordinary cell moved, one clock buffer resized, one supply wire dropped and one
load moved from one signal net to the next."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().split("\n")
    done = set()
    section = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["PINS"], ["SPECIALNETS"], ["NETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS":
            placed = re.match(r"(\s*- \S+ (\S+) .*\( )(\d+) (\d+)( \).*)", line)
            if not placed:
                continue
            head, master, x, y, tail = placed.groups()
            if "macro" not in done and master.startswith("RM_IHPSG13_"):
                lines[index] = f"{head}{int(x) + 480} {y}{tail}"
                done.add("macro")
            elif "cell" not in done and master.startswith("sg13g2_nand2_"):
                lines[index] = f"{head}{int(x) + 30240} {y}{tail}"
                done.add("cell")
            elif "clock" not in done and master == "sg13g2_buf_8" and "clkbuf" in line:
                lines[index] = line.replace("sg13g2_buf_8", "sg13g2_buf_16", 1)
                done.add("clock")
        elif section == "PINS" and "pin" not in done and "PLACED (" in line:
            placed = re.match(r"(.*PLACED \( )(\d+) (\d+)( \).*)", line)
            head, x, y, tail = placed.groups()
            lines[index] = f"{head}{x} {int(y) + 840}{tail}"
            done.add("pin")
        elif section == "SPECIALNETS" and "supply" not in done and line.strip().startswith("NEW Metal5"):
            lines[index] = line.replace("NEW Metal5", "NEW Metal4", 1)
            done.add("supply")
        elif section == "NETS" and "net" not in done and line.strip().startswith("- ") and "+ USE SIGNAL" in line:
            # The last load of one net moves to the next signal net
            pins = re.findall(r" \( \S+ \S+ \)", line.split(" + ")[0])
            following = next(other for other in range(index + 1, len(lines))
                             if lines[other].strip().startswith("- "))
            if len(pins) > 2 and "+ USE SIGNAL" in lines[following]:
                lines[index] = line.replace(pins[-1], "", 1)
                name = lines[following].split()[1]
                lines[following] = lines[following].replace(f"- {name}", f"- {name}{pins[-1]}", 1)
                done.add("net")
    wanted = {"macro", "cell", "clock", "pin", "supply", "net"}
    if done != wanted:
        print(f"break_def: found no place for {sorted(wanted - done)}")
        return 1
    open(target, "w").write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
