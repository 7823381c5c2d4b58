#!/usr/bin/env python3
# ==============================================================================
# check_handoff.py    Presence and pin agreement of the hand-off views
# ==============================================================================

import argparse
import os
import re
import sys

from check_floorplan import CheckError
from layout_reader import Layout

SUPPLY_USES = ("POWER", "GROUND")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Each reader gives {pin: (direction, layer)} for the signal pins, with None
# where the view has no such field, and the set of supply pins.
def read_lef(path):
    pins, supplies = {}, set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", read_text(path), re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in SUPPLY_USES:
            supplies.add(name)
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        layers = sorted(set(re.findall(r"\bLAYER\s+(\S+)\s*;", body)))
        pins[name] = (direction.group(1).lower() if direction else None, " ".join(layers))
    if not pins:
        raise CheckError(f"{path}: no PIN")
    return pins, supplies


def read_liberty(path):
    pins, supplies = {}, set()
    text = read_text(path)
    for kind, name in re.findall(r"^\s*(pg_pin|pin)\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{", text, re.M):
        if kind == "pg_pin":
            supplies.add(name)
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text, re.M):
        pins[match.group(1)] = (match.group(2), None)
    if not pins:
        raise CheckError(f"{path}: no pin with a direction")
    return pins, supplies


def read_netlist(path, top):
    text = read_text(path)
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule\b", text, re.M | re.S)
    if not module:
        raise CheckError(f"{path}: no module {top}")
    pins = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    pins[f"{name}[{bit}]"] = (direction, None)
            else:
                pins[name] = (direction, None)
    if not pins:
        raise CheckError(f"{path}: module {top} has no ports")
    return pins, None


def read_def(path):
    layout = Layout(path)
    pins, supplies = {}, set()
    for name, entry in layout.pins.items():
        if entry["use"] in SUPPLY_USES:
            supplies.add(name)
        else:
            pins[name] = (None, " ".join(sorted({shape[0] for shape in entry["shapes"]})))
    return pins, supplies


# Lines are index, pin, edge, layer and position, in order along each edge.
def read_pin_order(path):
    pins = {}
    last = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5:
            raise CheckError(f"{path}:{number}: unparsed line")
        _, name, edge, layer, position = words
        if name in pins:
            raise CheckError(f"{path}:{number}: {name} is listed twice")
        if float(position) < last.get(edge, float("-inf")):
            raise CheckError(f"{path}:{number}: {name} is out of order along the {edge} edge")
        last[edge] = float(position)
        pins[name] = (None, layer)
    if not pins:
        raise CheckError(f"{path}: no pins")
    return pins, None


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def shown(names, limit=6):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def compare(views, field, label, failures):
    values = {}
    for view, (pins, _) in views.items():
        for name, fields in pins.items():
            if fields[field] is not None:
                values.setdefault(name, {})[view] = fields[field]
    for name, found in sorted(values.items()):
        if len(set(found.values())) > 1:
            failures.append(f"{label} of {name} differs: " +
                            ", ".join(f"{view} {value}" for view, value in found.items()))


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of the block.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--other", nargs="*", default=[])
    arguments = parser.parse_args()

    failures = []

    # Presence
    files = [arguments.lef, *arguments.liberty, arguments.netlist, arguments.def_path, arguments.pins,
             *arguments.other]
    for path in files:
        if not os.path.isfile(path):
            failures.append(f"{path} is missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{path} is empty")
    if failures:
        for failure in failures:
            print(f"check_handoff: FAIL {failure}")
        return 1

    # Pins of each view
    readers = [("LEF", read_lef, arguments.lef)]
    readers += [(f"Liberty {os.path.basename(path)}", read_liberty, path) for path in arguments.liberty]
    readers += [("netlist", lambda path: read_netlist(path, arguments.top), arguments.netlist),
                ("DEF", read_def, arguments.def_path),
                ("pin order", read_pin_order, arguments.pins)]
    views = {}
    try:
        for view, reader, path in readers:
            views[view] = reader(path)
            print(f"check_handoff: {view:<28} {len(views[view][0]):>5} pins  {path}")
    except CheckError as error:
        print(f"check_handoff: cannot run: {error}", file=sys.stderr)
        return 2

    every = set().union(*(set(pins) for pins, _ in views.values()))
    for view, (pins, _) in views.items():
        lacking = every - set(pins)
        if lacking:
            failures.append(f"{view} lacks {len(lacking)} of {len(every)} pins: {shown(lacking)}")

    supplies = {view: found for view, (_, found) in views.items() if found is not None}
    if len({frozenset(found) for found in supplies.values()}) > 1:
        failures.append("supply pins differ: " +
                        ", ".join(f"{view} {shown(found) or 'none'}" for view, found in supplies.items()))

    compare(views, 0, "direction", failures)
    compare(views, 1, "layer", failures)

    # Verdict
    for failure in failures:
        print(f"check_handoff: FAIL {failure}")
    if failures:
        return 1
    print(f"check_handoff: PASS {len(files)} files present, {len(every)} signal pins and "
          f"{len(next(iter(supplies.values())))} supply pins agree in {len(views)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
