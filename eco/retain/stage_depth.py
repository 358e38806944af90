#!/usr/bin/env python3
"""Worst slack and logic depth of each stage from a timing path report."""

import re
import sys

status = 0
for path in sys.argv[1:]:
    reports = [r for r in re.split(r"(?m)^Endpoint ", open(path).read()) if r.strip()]
    if not reports:
        print(f"{path}: no paths")
        status = 1
        continue

    figures = []
    for report in reports:
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((met|violated)\)", report)
        arcs = [line for line in report.splitlines() if " -> " in line]
        if not slack or not arcs:
            print(f"{path}: a path without slack or arcs")
            status = 1
            break
        # The first arc is the launching flop's clock to output
        figures.append((float(slack.group(1)), len(arcs) - 1, report.split(",")[0].strip()))
    if not figures or status:
        continue

    slack, depth, endpoint = min(figures)
    deepest = max(levels for _, levels, _ in figures)
    print(f"{path}: {len(figures)} paths, worst slack {slack:+.3f} ns at {endpoint} "
          f"({depth} levels), deepest {deepest} levels")
sys.exit(status)
