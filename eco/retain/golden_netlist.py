#!/usr/bin/env python3
"""Revision R's golden netlist: revision B's golden netlist with the retention cones spliced in."""

# Each changed unit (ring, settings, coring) was synthesized alone from the patched RTL.
# Every register that revision R adds, and every register whose input changes, takes its
# fan-in cone from that unit's netlist, cut at registers, at the unit's inputs and at cells
# that the golden netlist already has (the clock gates), and without the unit's buffers.
# Registers and nets are matched by name under the unit's instance, and the unit's inputs by
# the table below. The retain stage's base value is revision B's output value, so those
# registers take the cone that fed out_quad in revision B instead of a copy. Cells of the
# replaced cones that then drive nothing are removed.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("golden")
parser.add_argument("--unit", action="append", nargs=2, metavar=("NAME", "NETLIST"), required=True)
parser.add_argument("output")
parser.add_argument("--edits", help="the same change as a list of cells and connections for the layout")
arguments = parser.parse_args()

INSTANCE_RE = re.compile(r"^  (\w+) (\\\S+ |[\w$]+) \(\n(.*?)\n  \);\n", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\(([^()]*)\)")
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")

# Output pins of the kit's cells; every other pin is an input
OUTPUT_PINS = {"Q", "Y", "X", "GCLK", "L_HI", "L_LO", "Q_N", "COUT", "S"}


def fail(message):
    sys.exit(f"golden netlist: {message}")


def parse(text):
    instances = {}
    for match in INSTANCE_RE.finditer(text):
        kind, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN_RE.findall(body)}
        instances[name.strip()] = (kind, pins)
    return instances


def register_base(name):
    return REGISTER_SUFFIX.sub("", name.lstrip("\\"))


def is_register(kind):
    return kind.startswith("sg13g2_dfr") or kind.startswith("sg13g2_sdf")


def drivers_of(instances):
    drivers = {}
    for name, (kind, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return drivers


def plain(net):
    return net.lstrip("\\").strip()


def escaped(name):
    return "\\" + name


def emit(net):
    """A net as written in Verilog: an escaped name ends at a space."""
    return net + " " if net.startswith("\\") else net


golden_text = open(arguments.golden).read()
golden = parse(golden_text)
golden_drivers = drivers_of(golden)
golden_registers = {register_base(name): name for name, (kind, _) in golden.items() if is_register(kind)}
print(f"revision B golden: {len(golden)} cells, {len(golden_registers)} registers")


def golden_pin(register, pin):
    name = golden_registers.get(register)
    if name is None:
        fail(f"no register {register} in revision B's golden netlist")
    return golden[name][1][pin]


ADVANCE = golden["\\u_schedule_clock.schedule_gate.gate_cell"][1]["GATE"]

# Inputs of each unit, as nets of the golden netlist; a bit index is passed on
UNIT_INPUTS = {
    "ring": {
        "ring_in": lambda bit: "ring_in",
    },
    "settings": {
        "shadow": lambda bit: escaped(f"u_ring.shadow[{bit}]"),
        "rst_n": lambda bit: golden_pin("u_settings.coring[1055]", "RESET_B"),
    },
    "coring": {
        "settings": lambda bit: escaped(f"u_settings.coring[{bit}]"),
        "clk": lambda bit: golden_pin("u_coring.marker_line[7][4]", "CLK"),
        "free_clk": lambda bit: golden_pin("u_coring.out_valid", "CLK"),
        "rst_n": lambda bit: golden_pin("u_coring.out_valid", "RESET_B"),
        "advance": lambda bit: ADVANCE,
    },
}

# Registers whose input changes: the ring's last released shadow flop now shifts from the
# first retain flop, and the output registers take the retain stage
CHANGED = {
    "ring": [r"shadow\[1631\]"],
    "settings": [],
    "coring": [r"out_quad\[\d+\]", r"out_(valid|sos|eos|sol|eol)"],
}

# Registers whose cone is revision B's output cone of the same sample bit
BASE_VALUE = re.compile(r"plane\[(\d)\]\.late_base\[(\d+)\]")

# The tie-high net of revision B's registers without a reset
TIE_HIGH = golden_pin("u_coring.plane[0].magnitude[0]", "RESET_B")
if golden[golden_drivers[TIE_HIGH][0]][0] != "sg13g2_tiehi":
    fail(f"{TIE_HIGH} is not a tie-high net")

prefixes = {"ring": "u_ring.", "settings": "u_settings.", "coring": "u_coring."}
new_cells = []
new_wires = set()
removed_cones = set()
rewired = {}
revision_b_out_quad = {}

for unit, path in arguments.unit:
    prefix = prefixes[unit]
    unit_cells = parse(open(path).read())
    unit_drivers = drivers_of(unit_cells)
    unit_registers = {register_base(name): name for name, (kind, _) in unit_cells.items() if is_register(kind)}
    changed = re.compile("|".join(CHANGED[unit])) if CHANGED[unit] else None
    targets = []
    for base, name in unit_registers.items():
        if prefix + base not in golden_registers:
            targets.append((base, name, True))
        elif changed and changed.fullmatch(base):
            targets.append((base, name, False))
    added = sum(1 for target in targets if target[2])
    print(f"{unit}: {len(unit_cells)} cells alone, {added} registers added, {len(targets) - added} changed")

    net_map = {}

    def map_net(net):
        """The golden net for a unit net at a cone's edge, or None inside a cone."""
        if net in net_map:
            return net_map[net]
        driver = unit_drivers.get(net)
        if driver is None:
            port = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", net.strip())
            if not port or port.group(1) not in UNIT_INPUTS[unit]:
                fail(f"{unit}: input {net} has no golden net")
            return UNIT_INPUTS[unit][port.group(1)](port.group(2))
        cell, pin = driver
        kind = unit_cells[cell][0]
        if is_register(kind):
            base = register_base(cell)
            if prefix + base in golden_registers:
                return golden_pin(prefix + base, "Q")
            return escaped(prefix + plain(unit_cells[cell][1]["Q"]))
        if kind == "sg13g2_tiehi":
            return TIE_HIGH
        if escaped(prefix + cell.lstrip("\\").strip()).strip() in golden:
            return golden[escaped(prefix + cell.lstrip("\\").strip()).strip()][1][pin]
        return None

    def copy_cone(net):
        """The golden net for a unit net, copying the cells of its cone."""
        mapped = map_net(net)
        if mapped is not None:
            return mapped
        cell, _ = unit_drivers[net]

        # The unit's own fan-out buffers are left out; the layout buffers as its loads need
        if unit_cells[cell][0].startswith("sg13g2_buf_"):
            net_map[net] = copy_cone(unit_cells[cell][1]["A"])
            return net_map[net]

        new_net = escaped(prefix + "retain" + plain(net))
        net_map[net] = new_net
        new_wires.add(new_net)
        kind, pins = unit_cells[cell]
        connections = {}
        for pin, pin_net in pins.items():
            if pin in OUTPUT_PINS:
                out_net = escaped(prefix + "retain" + plain(pin_net))
                net_map[pin_net] = out_net
                new_wires.add(out_net)
                connections[pin] = out_net
        for pin, pin_net in pins.items():
            if pin not in OUTPUT_PINS:
                connections[pin] = copy_cone(pin_net)
        new_cells.append((kind, escaped(prefix + "retain" + plain(cell)), connections))
        return net_map[net]

    for base, name, is_new in sorted(targets):
        kind, pins = unit_cells[name]
        connections = {}
        for pin, pin_net in pins.items():
            if not is_new and pin != "D":
                continue
            if pin == "Q":
                connections[pin] = map_net(pin_net) if not is_new else escaped(prefix + plain(pin_net))
                if is_new:
                    new_wires.add(connections[pin])
                continue
            base_value = BASE_VALUE.fullmatch(base) if unit == "coring" else None
            if pin == "D" and base_value:
                bit = 12 * int(base_value.group(1)) + int(base_value.group(2))
                connections[pin] = ("out_quad", bit)
                continue
            connections[pin] = copy_cone(pin_net)
        if is_new:
            new_cells.append((kind, escaped(prefix + name.lstrip("\\").strip()), connections))
        else:
            golden_name = golden_registers[prefix + base]
            old = golden[golden_name][1]["D"]
            if base.startswith("out_quad"):
                revision_b_out_quad[int(re.search(r"\d+", base).group())] = old
            rewired[golden_name] = connections["D"]
            removed_cones.add(old)

# The base value registers take revision B's output cones
for index, (kind, name, connections) in enumerate(new_cells):
    for pin, net in connections.items():
        if isinstance(net, tuple):
            connections[pin] = revision_b_out_quad[net[1]]
            removed_cones.discard(revision_b_out_quad[net[1]])

# Rewire the changed registers
text = golden_text
for name, net in rewired.items():
    pattern = re.compile(r"(\n  \w+ " + re.escape(emit(name)) + r" \(\n.*?\.D\()([^()]*)(\))", re.S)
    text, count = pattern.subn(lambda m: m.group(1) + emit(net) + m.group(3), text, count=1)
    if count != 1:
        fail(f"could not rewire {name}")

# Cells of the replaced cones that now drive nothing
instances = parse(text)
loads = {}
for name, (kind, pins) in instances.items():
    for pin, net in pins.items():
        if pin not in OUTPUT_PINS:
            loads[net] = loads.get(net, 0) + 1
for kind, name, connections in new_cells:
    for pin, net in connections.items():
        if pin not in OUTPUT_PINS:
            loads[net] = loads.get(net, 0) + 1
drivers = drivers_of(instances)
ports = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+);", text, re.M))
removed = []
pending = [net for net in removed_cones]
while pending:
    net = pending.pop()
    if loads.get(net, 0) or net.split("[")[0] in ports or net not in drivers:
        continue
    cell = drivers[net][0]
    kind, pins = instances[cell]
    if is_register(kind) or cell in removed:
        continue
    if any(loads.get(pins[pin], 0) for pin in pins if pin in OUTPUT_PINS):
        continue
    removed.append(cell)
    for pin, input_net in pins.items():
        if pin not in OUTPUT_PINS:
            loads[input_net] -= 1
            pending.append(input_net)
for cell in removed:
    pattern = re.compile(r"\n  \w+ " + re.escape(emit(cell)) + r" \(\n.*?\n  \);", re.S)
    text, count = pattern.subn("", text, count=1)
    if count != 1:
        fail(f"could not remove {cell}")
print(f"spliced: {len(new_cells)} cells added "
      f"({sum(1 for kind, _, _ in new_cells if is_register(kind))} registers), "
      f"{len(rewired)} registers rewired, {len(removed)} cells of replaced cones removed")

# New wires after the last declaration, new cells before endmodule
declared = {wire.strip() for wire in re.findall(r"^  wire (?:\[\d+:\d+\] )?(\\\S+ |\w+);", text, re.M)}
wires = sorted(wire for wire in new_wires if wire not in declared)
last_wire = text.rfind("\n  wire ")
end_of_line = text.index("\n", last_wire + 1)
text = text[:end_of_line + 1] + "".join(f"  wire {emit(wire)};\n" for wire in wires) + text[end_of_line + 1:]
blocks = []
for kind, name, connections in new_cells:
    pins = ",\n".join(f"    .{pin}({emit(net)})" for pin, net in connections.items())
    blocks.append(f"  {kind} {emit(name)} (\n{pins}\n  );\n")
end = text.rindex("endmodule")
text = text[:end] + "".join(blocks) + text[end:]

with open(arguments.output, "w") as output:
    output.write(text)

# The same change for the layout, whose nets differ from the golden netlist's by the repair's
# buffers. A connection names the new net, or the driver, the port, the clock gate or the
# constant behind the golden net, or for a base value the net that fed out_quad.
if arguments.edits:
    input_ports = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+);", golden_text, re.M))
    out_quad_loads = {net: golden_registers[f"u_coring.out_quad[{bit}]"] for bit, net in revision_b_out_quad.items()}

    # The layout names nets and new cells as the base's database does, with escaped brackets
    def layout_net(net):
        name = net.lstrip("\\")
        return name.replace("[", "\\[").replace("]", "\\]")

    def reference(net):
        if net in new_wires:
            return {"new": layout_net(net)}
        if net == TIE_HIGH:
            return {"tie": "high"}
        if net == ADVANCE:
            return {"advance": "schedule"}
        if net in out_quad_loads:
            return {"load": [out_quad_loads[net].lstrip("\\"), "D"]}
        if net in golden_drivers:
            cell, pin = golden_drivers[net]
            if golden[cell][0].startswith("sg13g2_slgcp"):
                return {"clock": cell.lstrip("\\")}
            return {"driver": [cell.lstrip("\\"), pin]}
        if net.split("[")[0] in input_ports:
            return {"port": net}
        fail(f"no reference for net {net}")

    edits = {
        "cells": [{"name": layout_net(name), "master": kind,
                   "pins": {pin: reference(net) for pin, net in connections.items()}}
                  for kind, name, connections in new_cells],
        "rewire": [{"cell": name.lstrip("\\"), "pin": "D", "net": reference(net)} for name, net in rewired.items()],
        "remove": [cell.lstrip("\\") for cell in removed],
    }
    # Written as a Tcl dictionary, which the router reads without a JSON package
    def word(value):
        if isinstance(value, dict):
            return "{" + " ".join(f"{word(key)} {word(item)}" for key, item in value.items()) + "}"
        if isinstance(value, list):
            return "{" + " ".join(word(item) for item in value) + "}"
        if "{" in value or "}" in value:
            fail(f"a name with a brace: {value}")
        return "{" + value + "}"

    with open(arguments.edits, "w") as output:
        for key, items in edits.items():
            output.write(f"{key} {{\n")
            for item in items:
                output.write(f" {word(item)}\n")
            output.write("}\n")
