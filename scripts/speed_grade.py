#!/usr/bin/env python3
"""Write the design description of a speed grade.

The 1.45 GHz grade signs off the same sources and layout as the 1.35 GHz
one; only the core clock's period and target differ, which the bench takes
as +period_ns. This script copies a design description and sets the period
of the clock on the port given. It writes nothing and exits 1 if the port
has no clock entry or the description cannot be read.

    speed_grade.py design.json build/grade_1450/design.json --port clk --period-ns 0.689
"""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="design description of the 1.35 GHz grade")
    parser.add_argument("output", help="design description to write")
    parser.add_argument("--port", default="clk", help="clock port whose period changes")
    parser.add_argument("--period-ns", type=float, required=True, help="period of the grade, ns")
    args = parser.parse_args()

    try:
        with open(args.source) as stream:
            design = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL  speed grade: {args.source}: {error}")

    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.port]
    if len(clocks) != 1:
        sys.exit(f"FAIL  speed grade: {args.source} has {len(clocks)} clock entries on port {args.port}, one expected")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"{args.output}: {args.port} at {args.period_ns} ns")


if __name__ == "__main__":
    main()
