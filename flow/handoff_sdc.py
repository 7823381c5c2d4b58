#!/usr/bin/env python3
# ==============================================================================
# handoff_sdc.py    Stand-alone constraints of one mode and corner
# ==============================================================================

# The project's constraints take the mean clock arrival from the helper of the
# sign-off command, which integration does not have. This script writes a copy
# in which every port budget carries the measured arrival as a number:
#
#   input  -max  budget + late      input  -min  budget + early
#   output -max  budget - early     output -min  budget - late
#
# where early and late are the arrivals at the register nearest the mean,
# which the project's constraints count from. The clocks are propagated
# without the guard that the project's constraints keep for the stages before
# the clock tree. Any other use of the helper stops the script.

import argparse
import re
import sys

HELPER_SOURCE = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
PROJECT_SOURCE = re.compile(r"^\s*source\s+(constraints/\S+\.sdc)\s*$")
SET_OUTSIDE = re.compile(r"^\s*set\s+outside\s+\[at_mean_arrival\s+(\w+)\]\s*$")
BUDGET = re.compile(r"^(\s*)set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(-?[0-9.]+)\s+(.+)$")
TREE_GUARD = re.compile(r"^\s*if\s+\{\[info exists ::clock_tree_built\] && \$::clock_tree_built\}\s+\{\s*$")
PROPAGATE = re.compile(r"^\s*set_propagated_clock\s+\[all_clocks\]\s*$")
HELPER_WORDS = ("outside", "at_mean_arrival", "mean_clock_arrival", "clock_arrival", "signoff", "clock_tree_built")
ARRIVAL = re.compile(r"^clock (\w+) registers (\d+) mean (-?[0-9.]+) early (-?[0-9.]+) late (-?[0-9.]+) "
                     r"reference \{(.+)\}$")


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


def read_arrivals(path):
    clocks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = ARRIVAL.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line")
            name, registers, mean, early, late, reference = match.groups()
            clocks[name] = {"registers": int(registers), "mean": float(mean), "early": float(early),
                            "late": float(late), "reference": reference}
    if not clocks:
        fail(f"{path}: no clock")
    return clocks


def expanded(path, within=()):
    """The lines of the constraints, with every project file that they source
    written out in its place, less that file's title block"""
    if path in within:
        fail(f"{path} sources itself")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if within:
        while lines and lines[0].startswith("#"):
            lines = lines[1:]
    out = []
    for line in lines:
        match = PROJECT_SOURCE.match(line)
        if match:
            out.append("# Shared constraints, as the block's constraints source them")
            out.extend(expanded(match.group(1), within + (path,)))
            out.append("# End of the shared constraints")
        else:
            out.append(line)
    return out


def offset(kind, side, budget, arrival):
    if kind == "input":
        return budget + (arrival["late"] if side == "max" else arrival["early"])
    return budget - (arrival["early"] if side == "max" else arrival["late"])


def main():
    parser = argparse.ArgumentParser(description="Write stand-alone constraints of one mode and corner.")
    parser.add_argument("--sdc", required=True, help="the project's constraints of the mode")
    parser.add_argument("--arrival", required=True, help="figures from handoff_arrival.tcl")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, help="corner label, such as SS")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    clocks = read_arrivals(arguments.arrival)
    source = expanded(arguments.sdc)

    out = []
    clock = None
    used = set()
    budgets = 0
    skip = 0
    for number, line in enumerate(source, 1):
        where = f"{arguments.sdc}:{number}"
        if skip:
            skip -= 1
            continue
        if HELPER_SOURCE.match(line):
            continue
        if TREE_GUARD.match(line):
            if number + 1 >= len(source) or not PROPAGATE.match(source[number]) or source[number + 1].strip() != "}":
                fail(f"{where}: the clock tree guard is not the three lines that this script rewrites")
            out.append("# The clock tree of the signed-off layout is built, so the clocks are propagated.")
            out.append("set_propagated_clock [all_clocks]")
            skip = 2
            continue
        match = SET_OUTSIDE.match(line)
        if match:
            clock = match.group(1)
            if clock not in clocks:
                fail(f"{where}: {clock} has no measured arrival")
            used.add(clock)
            figures = clocks[clock]
            out.append(f"# {clock} at {arguments.corner}: the mean arrival at its {figures['registers']} registers is "
                       f"{figures['mean']:.3f} ps.")
            out.append(f"# The budgets below count from the register nearest that mean, reached at "
                       f"{figures['early']:.3f} ps early")
            out.append(f"# and {figures['late']:.3f} ps late: inputs add the late arrival to -max and the "
                       f"early one to -min,")
            out.append("# outputs subtract the early arrival from -max and the late one from -min.")
            continue
        match = BUDGET.match(line)
        if match:
            if clock is None:
                fail(f"{where}: a budget before any 'set outside'")
            indent, kind, side, budget, rest = match.groups()
            value = offset(kind, side, float(budget), clocks[clock])
            out.append(f"{indent}set_{kind}_delay -clock {clock} -{side} {value:.3f} {rest}")
            budgets += 1
            continue
        code = line.split("#", 1)[0]
        for word in HELPER_WORDS:
            if re.search(rf"\b{word}\b", code):
                fail(f"{where}: '{word}' is left in a line that this script cannot rewrite: {line.strip()}")
        out.append(line)

    if not budgets:
        fail(f"{arguments.sdc}: no port budget counts from the mean clock arrival")
    unused = set(clocks) - used
    if unused:
        fail(f"{arguments.sdc}: measured clocks {sorted(unused)} are not used")

    # The first comment block names the file; the note follows it.
    at = 0
    while at < len(out) and out[at].startswith("#"):
        at += 1
    note = [
        "#",
        f"# Hand-off constraints of mode {arguments.mode} at corner {arguments.corner}, written by make handoff",
        "# from the block's own constraints and the clock arrivals of the signed-off layout.",
        "# They read no other file. Times are in ps and loads in fF, the units of the",
        "# kit's libraries. Generated: edit the block's constraints instead.",
    ]
    text = "\n".join(out[:at] + note + out[at:]) + "\n"
    text = re.sub(r"^# (\S+)\.sdc(\s+)", lambda m: f"# {arguments.out.rsplit('/', 1)[-1]}{m.group(2)}", text, count=1,
                  flags=re.M)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"handoff_sdc: {arguments.out}: {budgets} budgets from {len(used)} clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
