#!/usr/bin/env python3
# ==============================================================================
# ir_estimate.py    Static drop of a grade, scaled from a signed-off run
# ==============================================================================

# The grade has the power grid, sources and macro places of the reference,
# so its drop is estimated as the reference's worst drop on each rail times
# the ratio of the two workload powers. How the current spreads over the
# grid is not estimated.

import argparse
import json
import re
import sys

DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\)")


def fail(message):
    print(f"ir_estimate: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Scale a signed-off static drop by a power ratio.")
    parser.add_argument("--reference", required=True, help="report.json of the signed-off run")
    parser.add_argument("--powers", required=True, help="totals written by power_split.py --json")
    parser.add_argument("--reference-label", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()

    try:
        check = json.load(open(arguments.reference))["checks"]["ir"]
        drops = {}
        for item in check["items"]:
            match = DROP.match(item["text"])
            if not item["name"].startswith("drop/") or not match or item["status"] != "pass":
                raise ValueError(f"item {item['name']}: {item['text']}")
            drops[item["name"][5:]] = float(match.group(1))
        powers = json.load(open(arguments.powers))
        reference = powers[arguments.reference_label]
        grade = powers[arguments.label]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the inputs: {error}")
    if not drops:
        fail(f"{arguments.reference}: no drop item")
    if reference["signoff_mw"] is None or abs(reference["signoff_mw"] - reference["power_mw"]) > 0.001 * reference["power_mw"]:
        fail("the reference power is not the one that the sign-off gave")

    ratio = grade["power_mw"] / reference["power_mw"]
    failed = 0
    for rail, drop in sorted(drops.items()):
        estimate = drop * ratio
        verdict = "PASS" if estimate <= arguments.limit_pct else "FAIL"
        failed += verdict == "FAIL"
        print(f"ir_estimate: {verdict} {rail} {estimate:.3f}% estimated ({drop:.3f}% signed off x {ratio:.4f}), "
              f"limit {arguments.limit_pct:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
