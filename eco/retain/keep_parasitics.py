#!/usr/bin/env python3
"""A SPEF without the nets listed in a file, so that the placer's estimate stands for them."""

import sys

spef_in, spef_out, dropped_file = sys.argv[1:4]
dropped = {line.strip().replace("\\", "") for line in open(dropped_file) if line.strip()}

names = {}
kept = 0
skipped = 0
with open(spef_in) as source, open(spef_out, "w") as output:
    in_map = False
    skipping = False
    for line in source:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*D_NET"):
            in_map = False
        elif in_map and line.startswith("*"):
            index, _, name = line.rstrip("\n").partition(" ")
            names[index] = name.replace("\\", "")
        if line.startswith("*D_NET"):
            name = line.split()[1]
            skipping = names.get(name, name).replace("\\", "") in dropped
            if skipping:
                skipped += 1
            else:
                kept += 1
        if not skipping:
            output.write(line)
        elif line.startswith("*END"):
            skipping = False
print(f"parasitics: {kept} nets kept, {skipped} left to the estimate")
if skipped == 0 and dropped:
    sys.exit("parasitics: none of the listed nets was found")
