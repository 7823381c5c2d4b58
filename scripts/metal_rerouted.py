#!/usr/bin/env python3
# ==============================================================================
# metal_rerouted.py    Nets whose wiring differs from the base
# ==============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"metal_rerouted: FAIL {message}")
    sys.exit(1)


def read_nets(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    nets = {}
    for section in ("NETS", "SPECIALNETS"):
        match = re.search(r"\n%s (\d+) ;(.*?)\nEND %s\n" % (section, section), text, re.S)
        if not match:
            fail(f"no {section} section in {path}")
        statements = [statement.strip() for statement in match.group(2).split(";")]
        statements = [statement for statement in statements if statement]
        if len(statements) != int(match.group(1)):
            fail(f"{path} declares {match.group(1)} {section} and holds {len(statements)}")
        for statement in statements:
            words = statement.split()
            if words[0] != "-":
                fail(f"unparsed {section} statement in {path}: {statement[:60]}")
            nets[(section, words[1])] = " ".join(words)
    return nets


def main():
    parser = argparse.ArgumentParser(description="List the nets whose wiring differs between two DEFs.")
    parser.add_argument("--start", required=True, help="DEF of the base")
    parser.add_argument("--final", required=True, help="DEF of the change")
    parser.add_argument("--touched", required=True, help="nets that the change rewired, one a line")
    arguments = parser.parse_args()

    try:
        touched = set(open(arguments.touched).read().split())
    except OSError as error:
        fail(f"cannot read {arguments.touched}: {error}")
    if not touched:
        fail(f"no touched net in {arguments.touched}")
    start = read_nets(arguments.start)
    final = read_nets(arguments.final)

    changed = sorted(key for key in set(start) | set(final) if start.get(key) != final.get(key))
    special = [name for section, name in changed if section == "SPECIALNETS"]
    print(f"{'Net':32s} {'State':8s} Reason")
    for section, name in changed:
        state = "new" if (section, name) not in start else "gone" if (section, name) not in final else "changed"
        reason = "rewired by the change" if name in touched else "redone by the router"
        print(f"{name:32s} {state:8s} {reason}")
    redone = sum(1 for section, name in changed if name not in touched)
    unrouted = sorted(touched - {name for section, name in changed})
    print(f"metal_rerouted: {len(changed)} nets differ, {len(changed) - redone} rewired by the change, "
          f"{redone} redone by the router")
    if special:
        fail(f"supply nets differ: {' '.join(special)}")
    if unrouted:
        fail(f"rewired nets with unchanged wiring: {' '.join(unrouted)}")
    print("metal_rerouted: PASS")


if __name__ == "__main__":
    main()
