#!/usr/bin/env python3
"""Writes a broken copy of revision R's final DEF for the clock rules of the ECO check: one
flop of the base moved onto a new leaf net, and one new leaf cell renamed out of the list."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()

    # A base flop's clock pin leaves its leaf for the first new leaf net
    leaf = re.search(r"^\s*- (u_retain\.clock_leaf_\d+_net) ", text, re.M)
    flop = re.search(r"^\s*- (clknet_leaf_\S+) (.*?)\( (u_coarse\S+) CLK \)", text, re.M)
    if not leaf or not flop:
        print("break_clock: no new leaf net or no base flop on a leaf")
        return 1
    pin = f" ( {flop.group(3)} CLK )"
    text = text.replace(pin, "", 1)
    text = re.sub(r"^(\s*- " + re.escape(leaf.group(1)) + r")", lambda m: m.group(1) + pin, text, count=1, flags=re.M)

    # A new leaf cell under a name that the list does not hold
    cell = re.search(r"u_retain\.clock_leaf_([1-9]\d*)\b(?!_net)", text)
    if not cell:
        print("break_clock: no new leaf cell")
        return 1
    name = cell.group(0)
    text = re.sub(re.escape(name) + r"(?![_0-9])", "u_retain.spare_buffer_" + cell.group(1), text)
    open(target, "w").write(text)
    print(f"break_clock: {flop.group(3)} moved onto {leaf.group(1)}, {name} renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
