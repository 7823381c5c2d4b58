#!/usr/bin/env python3
# ==============================================================================
# check_handoff_sdc.py    Hand-off constraints: stand-alone, and timed alike
# ==============================================================================

# standalone  Each file reads, sources and names nothing outside the hand-off
#             folder: no command that reads a file or the environment, no
#             absolute or relative path, and no file name that the folder
#             does not hold, comments included.
# compare     The port slacks of the same layout and corner under the
#             project's constraints and under the hand-off constraints, from
#             report_port_slacks.tcl. Inputs must agree within 0.01 ps.
#             Outputs may only come out lower, by at most the reference
#             register's spread from early to late arrival: the timer credits
#             the clock path that the launching register shares with the
#             reference register, which a number cannot carry. Clock ports
#             are left out, since their slack is the worst of every path.

import argparse
import os
import re
import sys

READERS = re.compile(r"(?:^|[\s\[;{])(source|read_\w+|include|load|package|open|exec|file|glob|cd|pwd)\b")
ENVIRONMENT = re.compile(r"\benv\s*\(|\$::env|\$env\b")
PATH = re.compile(r"(?:^|[\s\"'{\[=])((?:\.\.?|~)?/[A-Za-z0-9_.\-/]+)")
FILE_NAME = re.compile(r"\b([A-Za-z0-9_.\-]+\.(?:sdc|tcl|lib|lib\.gz|db|v|sv|spef|def|lef|gds|odb|py|toml|json|txt|mk))\b")
ARRIVAL = re.compile(r"^clock (\w+) registers \d+ mean \S+ early (\S+) late (\S+) reference \{.+\}$")
CLOCK = re.compile(r"^\s*create_clock\b.*\[get_ports\s+\{?([^\]\}]+)\}?\]", re.M)
INPUT_TOLERANCE_PS = 0.01


def cannot(message):
    print(f"check_handoff_sdc: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        cannot(f"cannot read {path}: {error}")


# ------------------------------------------------------------------------------
# Stand-alone
# ------------------------------------------------------------------------------

def standalone(arguments):
    held = set(os.listdir(arguments.folder))
    findings = []
    for path in arguments.files:
        if os.path.dirname(os.path.abspath(path)) != os.path.abspath(arguments.folder):
            cannot(f"{path} is not in {arguments.folder}")
        for number, line in enumerate(read_text(path).splitlines(), 1):
            where = f"{os.path.basename(path)}:{number}"
            code = line.split("#", 1)[0]
            for match in READERS.finditer(code):
                findings.append(f"{where}: '{match.group(1)}' reads outside the constraints: {line.strip()}")
            if ENVIRONMENT.search(code):
                findings.append(f"{where}: reads the environment: {line.strip()}")
            for match in PATH.finditer(line):
                findings.append(f"{where}: names the path {match.group(1)}")
            for match in FILE_NAME.finditer(line):
                if match.group(1) not in held:
                    findings.append(f"{where}: names {match.group(1)}, which the hand-off folder does not hold")
    for finding in findings:
        print(f"check_handoff_sdc: FAIL {finding}")
    if findings:
        return 1
    print(f"check_handoff_sdc: PASS {len(arguments.files)} constraint files read, source and name nothing "
          f"outside {arguments.folder}")
    return 0


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def read_slacks(path):
    slacks = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split("\t")
        if len(words) != 4:
            cannot(f"{path}:{number}: unparsed line")
        name, direction, setup, hold = words
        try:
            slacks[name] = (direction, *(None if value == "INF" else float(value) for value in (setup, hold)))
        except ValueError:
            cannot(f"{path}:{number}: unparsed slack")
    if not slacks:
        cannot(f"{path}: no port")
    return slacks


def compare(arguments):
    spread = 0.0
    found = 0
    for line in read_text(arguments.arrival).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        match = ARRIVAL.match(line)
        if not match:
            cannot(f"{arguments.arrival}: unparsed line: {line}")
        spread = max(spread, float(match.group(3)) - float(match.group(2)))
        found += 1
    if not found:
        cannot(f"{arguments.arrival}: no clock")
    clocks = {word for names in CLOCK.findall(read_text(arguments.sdc)) for word in names.split()}
    if not clocks:
        cannot(f"{arguments.sdc}: no create_clock on a port")

    project, handoff = read_slacks(arguments.project), read_slacks(arguments.handoff)
    findings = []
    if set(project) != set(handoff):
        findings.append(f"the tables name different ports: {sorted(set(project) ^ set(handoff))[:6]}")
    worst = {"input": [float("inf"), float("-inf")], "output": [float("inf"), float("-inf")]}
    compared = 0
    for name in sorted(set(project) & set(handoff)):
        if name in clocks:
            continue
        direction = project[name][0]
        if direction not in worst:
            findings.append(f"{name}: direction {direction} is not judged")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            before, after = project[name][index], handoff[name][index]
            if (before is None) != (after is None):
                findings.append(f"{name} {check}: {before} under the project's constraints, {after} under the hand-off's")
                continue
            if before is None:
                continue
            change = after - before
            worst[direction][0] = min(worst[direction][0], change)
            worst[direction][1] = max(worst[direction][1], change)
            compared += 1
            if direction == "input" and abs(change) > INPUT_TOLERANCE_PS:
                findings.append(f"input {name} {check}: {before:.3f} ps becomes {after:.3f} ps")
            if direction == "output" and not -spread - INPUT_TOLERANCE_PS <= change <= INPUT_TOLERANCE_PS:
                findings.append(f"output {name} {check}: {before:.3f} ps becomes {after:.3f} ps "
                                f"(allowed: 0 to -{spread:.3f} ps)")
    label = f"{arguments.label}: {compared} port slacks"
    for finding in findings:
        print(f"check_handoff_sdc: FAIL {arguments.label}: {finding}")
    if findings:
        return 1
    print(f"check_handoff_sdc: PASS {label}; inputs change by {worst['input'][0]:+.3f} to {worst['input'][1]:+.3f} ps, "
          f"outputs by {worst['output'][0]:+.3f} to {worst['output'][1]:+.3f} ps (allowed 0 to -{spread:.3f})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off constraints.")
    commands = parser.add_subparsers(dest="command", required=True)
    alone = commands.add_parser("standalone")
    alone.add_argument("--folder", required=True)
    alone.add_argument("files", nargs="+")
    alike = commands.add_parser("compare")
    alike.add_argument("--label", required=True)
    alike.add_argument("--project", required=True, help="port slacks under the project's constraints")
    alike.add_argument("--handoff", required=True, help="port slacks under the hand-off constraints")
    alike.add_argument("--arrival", required=True, help="figures from handoff_arrival.tcl")
    alike.add_argument("--sdc", required=True, help="the hand-off constraints, for their clocks")
    arguments = parser.parse_args()
    return standalone(arguments) if arguments.command == "standalone" else compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
