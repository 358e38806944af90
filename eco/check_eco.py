#!/usr/bin/env python3
"""ECO limits against the frozen base, from the two final DEFs; exits 1 on any miss."""

import argparse
import math
import re
import sys

FILL = re.compile(r"^sg13g2_(fill|decap)_")
MACRO = re.compile(r"^RM_IHPSG13_")
# Outputs of buffers, inverters and clock gates
CLOCK_OUTPUTS = {"X", "Y", "GCLK"}


class DefError(Exception):
    pass


def sections(path):
    """The DEF's sections by name, each a list of statements (text up to ';')."""
    found = {}
    name = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    name = words[0]
                    found[name] = []
                elif words[0] == "UNITS":
                    found["UNITS"] = int(words[3])
                elif words[0] == "DIEAREA":
                    found["DIEAREA"] = line.strip()
                continue
            if words[0] == "END" and words[1:2] == [name]:
                name = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                found[name].append(" ".join(statement))
                statement = []
    for needed in ("UNITS", "DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if needed not in found:
            raise DefError(f"{path}: no {needed} section")
    return found


def components(statements):
    cells = {}
    for text in statements:
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            raise DefError(f"unparsed component: {text[:120]}")
        name, master, _, x, y, orient = match.groups()
        cells[name] = (master, int(x), int(y), orient)
    return cells


def nets(statements):
    """Each net's pins as (instance, pin), and whether it is a clock net."""
    found = {}
    for text in statements:
        match = re.match(r"- (\S+)", text)
        if not match:
            raise DefError(f"unparsed net: {text[:120]}")
        head = text.split(" + ")[0]
        pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
        found[match.group(1)] = (pins, "+ USE CLOCK" in text)
    return found


def supply_wires(statements):
    """The routed shapes of each supply net, without its connection list."""
    found = {}
    for text in statements:
        name = text.split()[1]
        routed = text.find("+ ROUTED")
        if routed < 0:
            raise DefError(f"supply net {name} has no routing")
        found[name] = text[routed:]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--touch-percent", type=float)
    parser.add_argument("--spent", type=int, help="instances that earlier changes of the line touched")
    parser.add_argument("--budget", type=int, help="instances that the line may touch in all, the earlier "
                        "changes included; with --spent, this replaces --touch-percent")
    parser.add_argument("--move-um", type=float, required=True)
    parser.add_argument("--new-cells", help="pattern that every added cell must match; nets may then "
                        "change their connections only where they reach an added cell")
    parser.add_argument("--clock-leaf-cells", help="pattern of the added leaf cells that may hang on the "
                        "base's clock nets; added flops may then join those nets and these cells' nets as sinks")
    parser.add_argument("--listing", action="store_true", help="print every cell touched and net changed")
    args = parser.parse_args()
    if (args.spent is None) != (args.budget is None) or (args.touch_percent is None) == (args.budget is None):
        parser.error("give --touch-percent, or --spent with --budget")

    try:
        base, eco = sections(args.base), sections(args.eco)
        base_cells, eco_cells = components(base["COMPONENTS"]), components(eco["COMPONENTS"])
        base_nets, eco_nets = nets(base["NETS"]), nets(eco["NETS"])
        base_supply, eco_supply = supply_wires(base["SPECIALNETS"]), supply_wires(eco["SPECIALNETS"])
    except (OSError, DefError) as error:
        print(f"eco check: {error}")
        return 1
    misses = []
    unit = base["UNITS"]

    # Outline
    if base["DIEAREA"] != eco["DIEAREA"]:
        misses.append(f"die area changed: {eco['DIEAREA']}")

    # Cells touched, fill aside
    counted = {name: cell for name, cell in base_cells.items() if not FILL.match(cell[0])}
    added = [name for name, cell in eco_cells.items() if name not in base_cells and not FILL.match(cell[0])]
    removed = [name for name in counted if name not in eco_cells]
    resized = [name for name, cell in counted.items() if name in eco_cells and eco_cells[name][0] != cell[0]]
    moves = {}
    for name, cell in counted.items():
        if name in eco_cells and eco_cells[name][1:3] != cell[1:3]:
            moves[name] = math.hypot(eco_cells[name][1] - cell[1], eco_cells[name][2] - cell[2]) / unit
    touched = set(added) | set(removed) | set(resized) | set(moves)
    share = 100.0 * len(touched) / len(counted)
    largest = max(moves.values(), default=0.0)
    print(f"eco check: base {len(counted)} cells; added {len(added)}, removed {len(removed)}, "
          f"resized {len(resized)}, moved {len(moves)}; touched {len(touched)} ({share:.2f}%), "
          f"largest move {largest:.2f} um")
    if args.listing:
        for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moves)):
            for name in sorted(names):
                was = base_cells.get(name, ("",))[0]
                now = eco_cells.get(name, ("",))[0]
                print(f"cell {kind}: {name} {was} {now}".rstrip())
    if args.budget is not None:
        print(f"eco check: {args.spent} touched before, {args.spent + len(touched)} in all against {args.budget}")
        if args.spent + len(touched) > args.budget:
            misses.append(f"{len(touched)} cells touched after {args.spent}, {args.spent + len(touched)} in all, "
                          f"over {args.budget}")
    elif share > args.touch_percent:
        misses.append(f"{len(touched)} cells touched, {share:.2f}% of the base, over {args.touch_percent}%")
    for name, distance in sorted(moves.items(), key=lambda item: -item[1]):
        if distance > args.move_um:
            misses.append(f"cell {name} moved {distance:.2f} um, over {args.move_um} um")

    # Connections: a functional change names its new cells, and only the nets that reach
    # them may gain or lose pins
    if args.new_cells:
        pattern = re.compile(args.new_cells)
        for name in sorted(added):
            if not pattern.fullmatch(name):
                misses.append(f"added cell {name} is not one of the change's cells")
        new = set(added) | set(resized) | set(removed)
        changed = sorted(name for name in base_nets.keys() | eco_nets.keys()
                         if base_nets.get(name, (frozenset(),))[0] != eco_nets.get(name, (frozenset(),))[0])
        for name in changed:
            pins = base_nets.get(name, (frozenset(),))[0] | eco_nets.get(name, (frozenset(),))[0]
            reaches = any(instance in new for instance, _ in pins)
            if args.listing:
                print(f"net changed: {name}{'' if reaches else ' (reaches no added, removed or resized cell)'}")
            if not reaches:
                misses.append(f"net {name} changed its connections but reaches no added, removed or resized cell")
        print(f"eco check: {len(changed)} nets changed their connections")

    # Macros
    for name, cell in base_cells.items():
        if MACRO.match(cell[0]) and eco_cells.get(name) != cell:
            misses.append(f"macro {name} changed: {cell} to {eco_cells.get(name)}")

    # Pins
    base_pins, eco_pins = sorted(base["PINS"]), sorted(eco["PINS"])
    if base_pins != eco_pins:
        changed = sorted(set(base_pins) ^ set(eco_pins))
        misses.append(f"{len(changed)} pin statements differ, first: {changed[0][:120]}")

    # Supply wires
    if base_supply.keys() != eco_supply.keys():
        misses.append(f"supply nets differ: {sorted(base_supply)} against {sorted(eco_supply)}")
    for name in base_supply.keys() & eco_supply.keys():
        if base_supply[name] != eco_supply[name]:
            misses.append(f"the wires of supply net {name} changed")

    # Clock tree: the cells that drive a clock net of the base keep master and place, and
    # every clock net keeps its pins, so no sink joins or leaves. With --clock-leaf-cells an
    # added flop may join a clock net of the base, and a listed leaf cell may hang on one by
    # its input and drive added flops alone.
    leaf_pattern = re.compile(args.clock_leaf_cells) if args.clock_leaf_cells else None
    added_set = set(added)

    def new_sink(instance, pin):
        return (instance in added_set and pin == "CLK" and eco_cells[instance][0].startswith("sg13g2_sdf"))

    def new_leaf_input(instance, pin):
        return leaf_pattern is not None and instance in added_set and leaf_pattern.fullmatch(instance) and pin == "A"

    clock_cells = set()
    sinks_added = 0
    for name, (pins, clock) in base_nets.items():
        if not clock:
            continue
        eco_pins = eco_nets.get(name, (None,))[0]
        if eco_pins is None:
            misses.append(f"clock net {name} is gone")
        elif eco_pins != pins:
            lost = pins - eco_pins
            gained = eco_pins - pins
            if lost:
                misses.append(f"clock net {name} lost {len(lost)} pins, first {sorted(lost)[0]}")
            for instance, pin in sorted(gained):
                if leaf_pattern is None or not (new_sink(instance, pin) or new_leaf_input(instance, pin)):
                    misses.append(f"clock net {name} gained {instance}/{pin}, which is no added flop or listed leaf cell")
                else:
                    sinks_added += 1
        clock_cells |= {instance for instance, pin in pins if pin in CLOCK_OUTPUTS}
    leaf_nets = 0
    for name, (pins, clock) in eco_nets.items():
        if name in base_nets or not clock:
            continue
        drivers = [instance for instance, pin in pins if pin in CLOCK_OUTPUTS]
        if len(drivers) != 1 or leaf_pattern is None or not leaf_pattern.fullmatch(drivers[0]) or drivers[0] not in added_set:
            misses.append(f"added clock net {name} is driven by {drivers}, no listed leaf cell")
            continue
        for instance, pin in sorted(pins):
            if instance != drivers[0] and not new_sink(instance, pin):
                misses.append(f"added clock net {name} reaches {instance}/{pin}, which is no added flop")
        leaf_nets += 1
    if leaf_pattern is not None:
        listed = [name for name in added if leaf_pattern.fullmatch(name)]
        print(f"eco check: {sinks_added} pins joined the base's clock nets, {len(listed)} listed leaf cells "
              f"driving {leaf_nets} added clock nets")
    if not clock_cells:
        misses.append("the base has no clock tree cells")
    for name in sorted(clock_cells):
        if eco_cells.get(name) != base_cells[name]:
            misses.append(f"clock tree cell {name} changed: {base_cells[name]} to {eco_cells.get(name)}")
    print(f"eco check: {len(clock_cells)} clock tree cells, "
          f"{sum(clock for _, clock in base_nets.values())} clock nets compared")

    for miss in misses[:50]:
        print(f"MISS: {miss}")
    if misses:
        print(f"eco check: {len(misses)} misses")
        return 1
    print("eco check: the ECO keeps to its limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
