#!/usr/bin/env python3
"""Revision B's golden netlist: the base's synthesized netlist with the copy fix by hand."""

# The bilateral and coring copies take the schedule's advance term. In the netlist the
# coring boundary flop and the bilateral's first-sample flop each feed only the settings
# unit's target compare, so an AND with advance on each of their outputs is the RTL fix.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# Flop outputs that carry a unit's boundary into the settings unit
BOUNDARY_FLOPS = {
    "coring": r"\u_coring.boundary$_DFF_PP0_",
    "bilateral": r"\u_coarse.u_window.u_detail.sample_first$_DFF_PP0_",
}

# The schedule clock gate's enable is the advance term
ADVANCE_GATE = r"\u_schedule_clock.schedule_gate.gate_cell"

AND_CELL = "sg13g2_and2_1"


def instance_body(name):
    match = re.search(r"\n  \w+ " + re.escape(name) + r"  \((.*?)\n  \);", text, re.S)
    if not match:
        sys.exit(f"golden netlist: no instance {name}")
    return match.group(1)


def pin_net(name, pin):
    match = re.search(r"\." + pin + r"\(([^()]*?)\)", instance_body(name))
    if not match:
        sys.exit(f"golden netlist: no pin {pin} on {name}")
    return match.group(1)


def escaped(net):
    return net if net.startswith("\\") else net + " "


advance = pin_net(ADVANCE_GATE, "GATE")
print(f"advance net: {advance.strip()}")

declarations = []
instances = []
for unit, flop in BOUNDARY_FLOPS.items():
    source = pin_net(flop, "Q")
    gated = f"\\u_settings.{unit}_boundary_advance "

    # Every load of the flop but the flop itself moves to the gated net
    pattern = re.compile(r"\.(\w+)\(" + re.escape(source) + r"\)")
    loads = [pin for pin in pattern.findall(text) if pin != "Q"]
    if len(loads) != 1:
        sys.exit(f"golden netlist: {flop} drives {len(loads)} loads, one expected")
    text = pattern.sub(lambda m: m.group(0) if m.group(1) == "Q" else f".{m.group(1)}({gated})", text)

    declarations.append(f"  wire {gated};")
    instances.append(
        f"  {AND_CELL} \\u_settings.{unit}_advance_and  (\n"
        f"    .X({gated}),\n"
        f"    .A({source}),\n"
        f"    .B({advance})\n"
        f"  );"
    )
    print(f"{unit}: {source.strip()} gated by advance into {gated.strip()}, {len(loads)} load")

# New wires after the last declaration, new cells before endmodule
last_wire = text.rfind("\n  wire ")
end_of_line = text.index("\n", last_wire + 1)
text = text[:end_of_line + 1] + "\n".join(declarations) + "\n" + text[end_of_line + 1:]
end = text.rindex("endmodule")
text = text[:end] + "\n".join(instances) + "\n" + text[end:]

with open(arguments.output, "w") as output:
    output.write(text)
