#!/usr/bin/env python3
# ==============================================================================
# check_same_pins.py    Pins of a view against those of release 1.0
# ==============================================================================

import argparse
import re
import sys

PIN_START = re.compile(r"^\s*PIN\s+(\S+)\s*$")


def fail(message):
    print(f"check_same_pins: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def lef_pins(path):
    """Each PIN block of the abstract as text, by pin name"""
    pins = {}
    name = None
    for line in read(path).splitlines():
        match = PIN_START.match(line)
        if match and name is None:
            name = match.group(1)
            pins[name] = []
        if name is not None:
            pins[name].append(line.rstrip())
            if re.match(rf"^\s*END\s+{re.escape(name)}\s*$", line):
                name = None
    if name is not None:
        fail(f"{path}: PIN {name} has no END")
    if not pins:
        fail(f"{path}: no PIN")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of an abstract and a pin order with reference copies.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference-lef", required=True)
    parser.add_argument("--pins", required=True, help="pin order file")
    parser.add_argument("--reference-pins", required=True)
    arguments = parser.parse_args()

    findings = []
    built, reference = lef_pins(arguments.lef), lef_pins(arguments.reference_lef)
    for name in sorted(set(built) | set(reference)):
        if name not in built:
            findings.append(f"{arguments.lef} lacks pin {name}")
        elif name not in reference:
            findings.append(f"{arguments.lef} has pin {name}, which the reference lacks")
        elif built[name] != reference[name]:
            findings.append(f"pin {name} differs in direction, use, layer or shape")
    if read(arguments.pins) != read(arguments.reference_pins):
        findings.append(f"pin order {arguments.pins} differs from {arguments.reference_pins}")
    for finding in findings:
        print(f"check_same_pins: FAIL {finding}")
    if findings:
        return 1
    print(f"check_same_pins: PASS {len(built)} LEF pins and the pin order equal those of the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
