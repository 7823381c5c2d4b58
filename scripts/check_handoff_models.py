#!/usr/bin/env python3
# ==============================================================================
# check_handoff_models.py    Timing arcs of each hand-off model
# ==============================================================================

# Each model is read into the timer by list_model_arcs.tcl, which writes its
# ports and arc sets to a table. A port that switches in the model's mode must
# have an arc or a check:
#
#   clock input   the start of a clock-to-output arc or a check
#   other input   the constrained pin of a check, or the start of a
#                 combinational arc
#   output        the end of a clock-to-output or a combinational arc
#
# A port switches unless the mode's constraints hold it by case analysis or
# it is named with --idle and a reason.

import argparse
import fnmatch
import re
import sys

CHECKS = {"setup", "hold", "recovery", "removal"}
CLOCK_TO_OUTPUT = "Reg Clk to Q"
COMBINATIONAL = "combinational"
CASE = re.compile(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", re.M)
CLOCK = re.compile(r"^\s*create_clock\b.*\[get_ports\s+\{?([^\]\}]+)\}?\]", re.M)


def fail(message):
    print(f"check_handoff_models: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def read_table(path):
    ports, arcs = {}, []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            words = line.split("\t")
            if words[0] == "port" and len(words) == 3:
                ports[words[1]] = words[2]
            elif words[0] == "arc" and len(words) == 4:
                arcs.append(tuple(words[1:]))
            else:
                fail(f"{path}:{number}: unparsed line")
    if not ports or not arcs:
        fail(f"{path}: {len(ports)} ports and {len(arcs)} arcs")
    return ports, arcs


def matching(patterns, names):
    found = set()
    for pattern in patterns:
        hits = {name for name in names if fnmatch.fnmatchcase(name, pattern)}
        if not hits:
            fail(f"'{pattern}' matches no port of the model")
        found |= hits
    return found


def main():
    parser = argparse.ArgumentParser(description="Check that every switching port of a model has an arc or a check.")
    parser.add_argument("--arcs", required=True, help="table from list_model_arcs.tcl")
    parser.add_argument("--sdc", required=True, help="the hand-off constraints of the model's mode")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--idle", nargs="*", default=[], help="PORT=REASON for a port that does not switch")
    arguments = parser.parse_args()

    ports, arcs = read_table(arguments.arcs)
    try:
        sdc = open(arguments.sdc).read()
    except OSError as error:
        fail(f"cannot read {arguments.sdc}: {error}")

    held = matching([word for _, names in CASE.findall(sdc) for word in names.split()], ports)
    clocks = matching([word for names in CLOCK.findall(sdc) for word in names.split()], ports)
    idle = {}
    for entry in arguments.idle:
        pattern, _, reason = entry.partition("=")
        if not reason:
            fail(f"--idle {entry}: no reason")
        for name in matching([pattern], ports):
            idle[name] = reason

    checked = {to for start, to, role in arcs if role in CHECKS}
    starts = {start for start, to, role in arcs if role in CHECKS | {CLOCK_TO_OUTPUT, COMBINATIONAL}}
    combinational_starts = {start for start, to, role in arcs if role == COMBINATIONAL}
    driven = {to for start, to, role in arcs if role in (CLOCK_TO_OUTPUT, COMBINATIONAL)}

    lacking = []
    counts = {"clock": 0, "input": 0, "output": 0}
    for name, direction in sorted(ports.items()):
        if name in held or name in idle:
            continue
        if direction == "input" and name in clocks:
            counts["clock"] += 1
            if name not in starts:
                lacking.append(f"clock {name} starts no arc")
        elif direction == "input":
            counts["input"] += 1
            if name not in checked and name not in combinational_starts:
                lacking.append(f"input {name} has no check and no arc")
        elif direction == "output":
            counts["output"] += 1
            if name not in driven:
                lacking.append(f"output {name} is the end of no arc")
        else:
            lacking.append(f"{name} has direction {direction}, which this check does not judge")

    label = f"{arguments.mode} model {arguments.arcs}"
    for name in sorted(held):
        print(f"check_handoff_models: {arguments.mode}: {name} held by case analysis, not judged")
    for name, reason in sorted(idle.items()):
        print(f"check_handoff_models: {arguments.mode}: {name} does not switch: {reason}")
    for finding in lacking:
        print(f"check_handoff_models: FAIL {arguments.mode}: {finding}")
    if lacking:
        return 1
    print(f"check_handoff_models: PASS {label}: {counts['clock']} clocks, {counts['input']} inputs and "
          f"{counts['output']} outputs have arcs or checks; {len(held) + len(idle)} ports do not switch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
