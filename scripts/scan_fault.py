#!/usr/bin/env python3
# ==============================================================================
# scan_fault.py    Netlist copy with one scan flop bypassed
# ==============================================================================

import argparse
import re
import sys


def chain_members(path, wanted):
    members = []
    current = None
    with open(path) as listing:
        for line in listing:
            if line.startswith("chain "):
                current = int(line.split()[1])
            elif line.startswith("  ") and current == wanted:
                members.append(line.split()[0].replace("\\", ""))
    return members


def instance_pattern(name):
    escaped = re.escape("\\" + name) + r"\s"
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        escaped = r"(?:" + escaped + r"|" + re.escape(name) + r"\b)"
    return re.compile(r"\b(\w+)\s+" + escaped + r"\s*\((.*?)\);", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    members = chain_members(args.chains, args.chain)
    if args.position + 1 >= len(members):
        sys.exit(f"chain {args.chain} has {len(members)} flops")
    skipped = members[args.position]
    follower = members[args.position + 1]

    with open(args.netlist) as source:
        text = source.read()

    # The follower takes the scan input of the skipped flop, which then
    # drives nothing, so the chain is one flop shorter.
    connections = {}
    for name in (skipped, follower):
        found = instance_pattern(name).search(text)
        if not found:
            sys.exit(f"instance {name} not found")
        pin = re.search(r"\.SI\s*\(([^)]*)\)", found.group(2))
        if not pin:
            sys.exit(f"instance {name} has no SI connection")
        connections[name] = (found, pin)

    found, pin = connections[follower]
    start = found.start(2) + pin.start(1)
    end = found.start(2) + pin.end(1)
    text = text[:start] + connections[skipped][1].group(1) + text[end:]

    with open(args.out, "w") as target:
        target.write(text)
    print(f"chain {args.chain}: {skipped} bypassed, {follower} reads its scan input")


if __name__ == "__main__":
    main()
