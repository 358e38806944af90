#!/usr/bin/env python3
"""The busy hold in a product's golden netlist, made by script."""

# The synchronised acknowledge's loads move to an OR with the two withdrawn flops, and the
# first withdrawn flop takes the request AND that held acknowledge, as in the fixed RTL. The
# new flops take the clock and reset of the acknowledge synchroniser's last flop.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

text = open(arguments.netlist).read()

ACKNOWLEDGE = r"\u_ring.acknowledge_sync.sync_out "
REQUEST = r"\u_ring.request "
HELD = r"\u_ring.acknowledge_held "
WITHDRAW = r"\u_ring.withdraw "
WITHDRAWN = [r"\u_ring.withdrawn[0] ", r"\u_ring.withdrawn[1] "]


def fail(message):
    sys.exit(f"golden netlist: {message}")


def instance(pattern):
    matches = re.findall(r"\n  (\w+) (" + pattern + r")  \((.*?)\n  \);", text, re.S)
    if len(matches) != 1:
        fail(f"{len(matches)} instances match {pattern}, one expected")
    return matches[0]


def pin_net(body, pin):
    match = re.search(r"\." + pin + r"\(([^()]*?)\)", body)
    if not match:
        fail(f"no pin {pin}")
    return match.group(1)


if HELD.strip() in text:
    fail("the netlist already has the busy hold")

kind, name, body = instance(r"\\u_ring\.acknowledge_sync\.sync_out\$\w+")
if pin_net(body, "Q") != ACKNOWLEDGE:
    fail(f"{name} does not drive {ACKNOWLEDGE.strip()}")
clock = pin_net(body, "CLK")
reset = pin_net(body, "RESET_B")
suffix = name[name.index("$"):]
instance(r"\\u_ring\.request\$\w+")

# Every load of the acknowledge but its own flop moves to the held acknowledge
pattern = re.compile(r"\.(\w+)\(" + re.escape(ACKNOWLEDGE) + r"\)")
loads = [pin for pin in pattern.findall(text) if pin != "Q"]
if not loads:
    fail("the acknowledge has no load")
text = pattern.sub(lambda m: m.group(0) if m.group(1) == "Q" else f".{m.group(1)}({HELD})", text)
print(f"acknowledge: {len(loads)} loads moved to {HELD.strip()}")

declarations = [f"  wire {net};" for net in [HELD, WITHDRAW] + WITHDRAWN]
instances = [
    f"  sg13g2_or3_1 \\u_ring.acknowledge_held_or  (\n"
    f"    .X({HELD}),\n    .A({ACKNOWLEDGE}),\n    .B({WITHDRAWN[0]}),\n    .C({WITHDRAWN[1]})\n  );",
    f"  sg13g2_and2_1 \\u_ring.withdraw_and  (\n"
    f"    .X({WITHDRAW}),\n    .A({REQUEST}),\n    .B({HELD})\n  );",
]
for index, source in enumerate([WITHDRAW, WITHDRAWN[0]]):
    instances.append(
        f"  {kind} \\u_ring.withdrawn[{index}]{suffix}  (\n"
        f"    .Q({WITHDRAWN[index]}),\n    .CLK({clock}),\n    .D({source}),\n    .RESET_B({reset})\n  );"
    )
print(f"withdrawn flops: {kind}, clock {clock.strip()}, reset {reset.strip()}")

# New wires after the last declaration, new cells before endmodule
last_wire = text.rfind("\n  wire ")
end_of_line = text.index("\n", last_wire + 1)
text = text[:end_of_line + 1] + "\n".join(declarations) + "\n" + text[end_of_line + 1:]
end = text.rindex("endmodule")
text = text[:end] + "\n".join(instances) + "\n" + text[end:]

with open(arguments.output, "w") as output:
    output.write(text)
