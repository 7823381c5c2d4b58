#!/usr/bin/env python3
# ==============================================================================
# grade_design.py    Design description of a speed grade
# ==============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Give a design description the clock and constraints of a grade.")
    parser.add_argument("--design", required=True, help="design.json of the patched copy")
    parser.add_argument("--clock", required=True, help="PORT=PERIOD_NS")
    parser.add_argument("--sdc", required=True, nargs="+", help="constraints of each mode")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        design = json.load(open(arguments.design))
        port, period = arguments.clock.split("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1:
            raise ValueError(f"{len(clocks)} clocks on port {port}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
        design["flow"]["sdc"] = arguments.sdc
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"grade_design: FAIL {arguments.design}: {error}", file=sys.stderr)
        return 1

    text = json.dumps(design, indent=2) + "\n"
    try:
        unchanged = open(arguments.out).read() == text
    except OSError:
        unchanged = False
    if not unchanged:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
