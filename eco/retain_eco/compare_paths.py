#!/usr/bin/env python3
"""Two reports of one timing path, point by point: capacitance, slew and delay of each, and the
difference in delay, so that a gap between two timers or two extractions can be traced to
its arcs. Capacitance is given in fF whatever the report's unit."""

import re
import sys

POINT = re.compile(r"^\s*(\d+)?\s+([\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) ([\^v]) (\S+) \((\S+)\)")
LINE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time|library recovery time)")


def read(path):
    launch, capture, others = [], [], {}
    points = launch
    slack = None
    for line in open(path):
        if "data arrival time" in line and points is launch and launch:
            points = capture
            continue
        match = POINT.match(line)
        if match:
            fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
            cap = float(cap) if cap else None
            points.append({"pin": pin, "cap": cap, "slew": float(slew), "delay": float(delay), "time": float(time)})
            continue
        match = LINE.match(line)
        if match:
            others[match.group(3)] = float(match.group(1))
        if "slack (" in line:
            slack = float(line.split()[0])
    if slack is None or not launch or not capture:
        sys.exit(f"compare_paths: no whole path in {path}")
    # The report gives pF or fF: a clock root's load is well over 1 fF
    scale = 1000.0 if max(p["cap"] or 0 for p in launch) < 1.0 else 1.0
    for point in launch + capture:
        if point["cap"] is not None:
            point["cap"] *= scale
    return launch, capture, others, slack


def compare(name, first, second):
    if [p["pin"] for p in first] != [p["pin"] for p in second]:
        sys.exit(f"compare_paths: the {name} paths pass different pins")
    print(f"{name} path")
    print(f"{'point':58s} {'cap fF':>15s} {'slew ns':>15s} {'delay ns':>15s} {'diff':>7s}")
    total = 0.0
    for a, b in zip(first, second):
        gap = a["delay"] - b["delay"]
        total += gap
        cap = f"{a['cap']:7.2f} {b['cap']:7.2f}" if a["cap"] is not None else " " * 15
        print(f"{a['pin']:58s} {cap} {a['slew']:7.4f} {b['slew']:7.4f} {a['delay']:7.4f} {b['delay']:7.4f} {gap:+7.4f}")
    print(f"{name} total {total:+.4f} ns")
    return total


first = read(sys.argv[1])
second = read(sys.argv[2])
launch = compare("launch", first[0], second[0])
capture = compare("capture", first[1], second[1])
for key in ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library recovery time"):
    if key in first[2] or key in second[2]:
        print(f"{key}: {first[2].get(key)} {second[2].get(key)}")
print(f"slack {first[3]:.4f} {second[3]:.4f}, difference {first[3] - second[3]:+.4f} ns")
