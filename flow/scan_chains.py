"""Cells of a routed netlist and the chain and position of each scan flop, from scan_in."""

import collections
import re

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)


def read_netlist(path):
    """Cells by name as (master, pins), the scan flops' pins, and the loads of each net."""
    cells = {}
    flops = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(open(path).read()):
        name = name.lstrip("\\").strip()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body.replace("\n", " "))}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
        if master.startswith("sg13g2_sdf"):
            flops[name] = pins
    return cells, flops, loads


def chain_positions(cells, flops, loads, chains=8):
    """Chain and position of each flop, walking from scan_in through the SCD pins."""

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
    for chain in range(chains):
        name = next_flop(f"scan_in[{chain}]")
        index = 0
        while name is not None and name not in position:
            position[name] = (chain, index)
            index += 1
            name = next_flop(flops[name].get("Q"))
    return position
