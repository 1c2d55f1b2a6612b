#!/usr/bin/env python3
# ============================================================================
# grade_design.py   Design file of a speed grade
# ============================================================================
"""Writes a copy of a design file with the compute clock of a speed grade.
The sign-off command runs every bench at the first clock's period, so the
workload, and the power taken from it, run at the grade's clock."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file of the standard grade")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {args.design} has {len(clocks)} clocks on port {args.clock}, not 1")
    period_ns = args.period_ps / 1000
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design: {args.output}, {args.clock} at {period_ns} ns")


if __name__ == "__main__":
    main()
