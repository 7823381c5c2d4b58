#!/usr/bin/env python3
# ==============================================================================
# own_check_faults.py    Faulty copies of built files for self-tests
# ==============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"own_check_faults: {message}")


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Every logic cell of the RVT flavour becomes its SLVT twin.
def slvt_cells(source, target):
    changed = 0
    pattern = re.compile(r"^(\s+)(?!FILLER|TAPCELL|DECAP)([A-Za-z0-9]+)_ASAP7_75t_R(\s)")
    for line in source:
        line, count = pattern.subn(r"\1\2_ASAP7_75t_SL\3", line)
        changed += count
        target.write(line)
    return changed


# The die grows by a tenth in x, which moves the core edge and the utilization.
def wider_die(source, target):
    changed = 0
    for line in source:
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if match:
            x0, y0, x1, y1 = (int(value) for value in match.groups())
            line = f"DIEAREA ( {x0} {y0} ) ( {x1 + (x1 - x0) // 10} {y1} ) ;\n"
            changed += 1
        target.write(line)
    return changed


# The last 100 flops of chain 3 move to the front of chain 4.
def moved_flops(source, target):
    lines = source.readlines()
    headers = {int(line.split()[1]): index for index, line in enumerate(lines) if line.startswith("chain ")}
    if 3 not in headers or 4 not in headers:
        fail("the chains file has no chain 3 and 4")
    moved = lines[headers[4] - 100:headers[4]]
    if any(line.startswith("chain ") for line in moved):
        fail("chain 3 is shorter than 100 flops")
    for index, change in ((3, -100), (4, 100)):
        words = lines[headers[index]].split()
        words[2] = str(int(words[2]) + change)
        lines[headers[index]] = " ".join(words) + "\n"
    target.writelines(lines[:headers[4] - 100] + [lines[headers[4]]] + moved + lines[headers[4] + 1:])
    return len(moved)


# The first flop of chain 0 that is no spare is left out of its chain.
def unchained_flop(source, target):
    lines = source.readlines()
    headers = [index for index, line in enumerate(lines) if line.startswith("chain ")]
    if not headers:
        fail("the chains file has no chain")
    first = headers[0]
    for index in range(first + 1, len(lines)):
        if lines[index].startswith("chain "):
            break
        if not lines[index].split()[0].startswith("spare_"):
            words = lines[first].split()
            words[2] = str(int(words[2]) - 1)
            lines[first] = " ".join(words) + "\n"
            target.writelines(lines[:index] + lines[index + 1:])
            return 1
    fail("chain 0 holds no flop to leave out")


# The clock pin of the first spare flop moves from its tie net to the net of
# its data pin's neighbour, an ordinary signal.
def untied_spare(source, target):
    changed = 0
    pattern = re.compile(r"^(\s*SDFH\w+\s+spare_\w+\s*\(\.CLK\()([^)]*)(\),)")
    signal = None
    for line in source:
        if signal is None:
            match = re.search(r"\.QN\(([A-Za-z_]\w*)\)", line)
            if match and "spare_" not in line:
                signal = match.group(1)
        if not changed and signal is not None:
            line, count = pattern.subn(lambda match: match.group(1) + signal + match.group(3), line)
            changed += count
        target.write(line)
    return changed


# The first VSS strap on M7 moves 1.6 um east, off the pitch and its pin.
def moved_strap(source, target):
    changed = 0
    net = None
    for line in source:
        words = line.split()
        if words[:1] == ["-"]:
            net = words[1]
        match = re.match(r"(\s+NEW M7 \d+ \+ SHAPE STRIPE) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if net == "VSS" and match and not changed:
            x = int(match.group(2)) + 1600
            line = f"{match.group(1)} ( {x} {match.group(3)} ) ( {x} {match.group(5)} )\n"
            changed += 1
        target.write(line)
    return changed


FAULTS = {"slvt-cells": slvt_cells, "wider-die": wider_die, "moved-flops": moved_flops,
          "moved-strap": moved_strap, "unchained-flop": unchained_flop, "untied-spare": untied_spare}


def main():
    parser = argparse.ArgumentParser(description="Write a faulty copy of a built file.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.source) as source, open(arguments.out, "w") as target:
            changed = FAULTS[arguments.fault](source, target)
    except OSError as error:
        fail(str(error))
    if not changed:
        fail(f"{arguments.fault}: nothing to change in {arguments.source}")
    print(f"own_check_faults: {arguments.fault}: {changed} changes in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
