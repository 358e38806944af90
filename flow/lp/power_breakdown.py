#!/usr/bin/env python3
"""Power of a routed layout by class and by register group, from sign-off's instance table."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PINS = {"CLK", "A_CLK", "GATE_N"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)

# Units whose register groups are reported one level deeper
SPLIT_UNITS = ("u_coarse", "u_level0")


def instance_name(text):
    return text[1:] if text.startswith("\\") else text


def register_name(instance):
    name = re.sub(r"\$_\w+$", "", instance)
    return re.sub(r"\[\d+\]", "", name)


def unit_of(register):
    parts = re.sub(r"\[\d+\]", "", register).split(".")
    if parts[0] in SPLIT_UNITS and len(parts) > 2:
        return ".".join(parts[:2])
    if parts[0].startswith("u_") and len(parts) > 1:
        return parts[0]
    return "top"


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body.replace("\n", " ")):
            net = net.strip()
            if net:
                pins[pin] = net
        cells[instance_name(name.strip())] = (master, pins)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="the layout's Verilog netlist")
    parser.add_argument("--title", default="")
    parser.add_argument("--groups", type=int, default=20, help="register groups listed")
    arguments = parser.parse_args()

    power = {}
    masters = {}
    with open(arguments.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"unexpected header in {arguments.instances}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"unparsed line in {arguments.instances}: {line!r}")
            power[fields[0]] = float(fields[-1]) * 1e3
            masters[fields[0]] = fields[1]

    cells = read_netlist(arguments.netlist)
    missing = [name for name in power if name not in cells and not masters[name].startswith(("sg13g2_fill", "sg13g2_decap"))]
    if missing:
        sys.exit(f"{len(missing)} instances of the power table are not in the netlist, e.g. {missing[:3]}")

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # Clock network: every cell reached from a clock port through clock pins and buffers
    clock_cells = set()
    frontier = ["core_clk", "ring_clk"]
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            is_buffer = re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", master)
            is_gate = "slgcp" in master or "lgcp" in master
            if name in clock_cells:
                continue
            if (is_buffer and pin == "A") or (is_gate and pin == "CLK"):
                clock_cells.add(name)
                output = pins.get("GCLK") or pins.get("X") or pins.get("Y")
                if output:
                    frontier.append(output)

    # Flops by register group; gates by the first register group whose fan-in reaches them
    flop_group = {}
    for name, (master, pins) in cells.items():
        if "sdf" in master or "dfr" in master or "dll" in master or "dlh" in master:
            flop_group[name] = register_name(name)
    label = {}
    frontier = []
    for name, group in flop_group.items():
        frontier.append((cells[name][1].get("D"), group))
    for name, (master, pins) in cells.items():
        if master.startswith("RM_"):
            for pin, net in pins.items():
                if not pin.startswith("A_DOUT") and pin != "A_CLK":
                    frontier.append((net, "macro inputs." + name.rsplit(".", 2)[0]))
    while frontier:
        following = []
        for net, group in frontier:
            driver = drivers.get(net)
            if driver is None or driver in label or driver in flop_group or driver in clock_cells:
                continue
            if cells[driver][0].startswith("RM_"):
                continue
            label[driver] = group
            for pin, source in cells[driver][1].items():
                if pin not in OUTPUT_PINS:
                    following.append((source, group))
        frontier = following

    classes = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, milliwatts in power.items():
        master = masters[name]
        if name in clock_cells:
            kind = "clock network"
            unit = "clock network"
        elif master.startswith("RM_"):
            kind = "macros"
            unit = "macros"
        elif name in flop_group:
            kind = "flops"
            unit = unit_of(flop_group[name])
            registers[flop_group[name]][0] += 1
            registers[flop_group[name]][1] += milliwatts
        elif name in label:
            kind = "combinational"
            group = label[name]
            unit = unit_of(group) if not group.startswith("macro inputs") else unit_of(group.split(".", 1)[1] + ".x")
            if group in registers:
                registers[group][2] += milliwatts
        else:
            kind = "combinational"
            unit = "ports and ties"
        classes[kind] += milliwatts
        units[unit][kind] += milliwatts
        units[unit]["flop count"] += 1 if kind == "flops" else 0

    total = sum(classes.values())
    print(f"power breakdown {arguments.title}: {total:.2f} mW in {len(power)} instances")
    print()
    print(f"{'class':<16}{'mW':>9}")
    for kind in ("clock network", "flops", "combinational", "macros"):
        print(f"{kind:<16}{classes[kind]:>9.2f}")
    print()
    print(f"{'unit':<28}{'flops':>7}{'flop mW':>9}{'logic mW':>9}{'total mW':>9}")
    for unit, counts in sorted(units.items(), key=lambda item: -sum(v for k, v in item[1].items() if k != "flop count")):
        unit_total = sum(v for k, v in counts.items() if k != "flop count")
        print(f"{unit:<28}{int(counts['flop count']):>7}{counts['flops']:>9.2f}{counts['combinational']:>9.2f}{unit_total:>9.2f}")
    print()
    print(f"{'register group':<48}{'flops':>7}{'flop mW':>9}{'logic mW':>9}")
    for group, (count, flop_mw, logic_mw) in sorted(registers.items(), key=lambda item: -(item[1][1] + item[1][2]))[:arguments.groups]:
        print(f"{group:<48}{count:>7}{flop_mw:>9.2f}{logic_mw:>9.2f}")


if __name__ == "__main__":
    main()
