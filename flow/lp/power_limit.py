#!/usr/bin/env python3
"""Power of one window from a sign-off report, held to a limit."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run with the power check")
    parser.add_argument("--max-mw", type=float, required=True)
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        sys.exit(f"{arguments.label}: no report: {error}")
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        sys.exit(f"{arguments.label}: the power check did not pass in {arguments.report}")
    figures = report.get("figures", {})
    if "power_mw" not in figures or "workload_ns" not in figures:
        sys.exit(f"{arguments.label}: no power figure in {arguments.report}")
    milliwatts = figures["power_mw"]
    print(f"{arguments.label}: {milliwatts:.2f} mW over {figures['workload_ns'] / 1000:.1f} us "
          f"(clock {figures['clock_power_mw']:.2f}, sequential {figures['sequential_power_mw']:.2f}, "
          f"combinational {figures['combinational_power_mw']:.2f}, macros {figures['macro_power_mw']:.2f}), "
          f"limit {arguments.max_mw:.1f} mW")
    if milliwatts > arguments.max_mw:
        print(f"{arguments.label}: over the limit by {milliwatts - arguments.max_mw:.2f} mW")
        sys.exit(1)


if __name__ == "__main__":
    main()
