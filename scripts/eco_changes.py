#!/usr/bin/env python3
# ==============================================================================
# eco_changes.py    Cells and nets that the stall counter ECO changed
# ==============================================================================

import argparse
import hashlib
import os
import re
import sys

# ------------------------------------------------------------------------------
# Names of the ECO
# ------------------------------------------------------------------------------

# The ECO makes its cells under the instance of the new module (eco_instance
# of its settings), names each tap after its port with "_tap", and leaves the
# repair its own names.
ECO_PREFIX     = "u_ring.u_stall."
TAP_SUFFIX     = "_tap"
CELL_CLASSES   = ("logic", "tap", "clock_gate", "scan_flop", "repair", "other")
FILL_MASTER    = re.compile(r"FILLER")
GATE_MASTER    = re.compile(r"ICG")
FLOP_MASTER    = re.compile(r"SDF")
REPAIR_MASTER  = re.compile(r"BUF|INV|HB")
HOLD_NAME      = re.compile(r"hold\d+$")

# ------------------------------------------------------------------------------
# DEF statements
# ------------------------------------------------------------------------------

COMPONENT = re.compile(r"- (\S+) (\S+)((?: \+ [A-Z]+(?: [^+;]+)?)*) ;")
PLACE     = re.compile(r"\+ (PLACED|FIXED|COVER)\b(?: \( (-?\d+) (-?\d+) \) ([NSEW]|F[NSEW]))?")
PIN       = re.compile(r"\( (\S+) (\S+) \)")
ATTRIBUTE = re.compile(r"\+ (USE|SOURCE|WEIGHT|NONDEFAULTRULE|ORIGINAL|PATTERN|ESTCAP|PROPERTY|FIXEDBUMP|VOLTAGE) ")
WIRE      = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) [A-Za-z]\w*"
                       r"(?: (?:\(|\)|\*|-?\d+|[A-Za-z_][\w.]*|\+ SHAPE \w+))*(?: ;)?")
SKIPPED   = ("VIAS", "NONDEFAULTRULES", "PINS", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS",
             "BLOCKAGES", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS")


class DefError(Exception):
    pass


def digest(lines):
    return hashlib.blake2b("\n".join(lines).encode(), digest_size=16).digest()


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.nets = {}
        self.supplies = {}
        self.read()

    def fail(self, message, number=None):
        where = f"{self.path}:{number}" if number else self.path
        raise DefError(f"{where}: {message}")

    # The file is read line by line, since its wiring runs to millions of
    # lines. A statement of a section starts with "-" and ends with ";".
    def read(self):
        try:
            handle = open(self.path, encoding="ascii")
        except OSError as error:
            raise DefError(f"cannot read DEF {self.path}: {error.strerror}")
        section = None
        declared = {}
        statement = []
        start = 0
        ended = False
        number = 0
        try:
            with handle:
                for number, line in enumerate(handle, 1):
                    text = " ".join(line.split())
                    if not text or text.startswith("#"):
                        continue
                    if section is None:
                        words = text.split()
                        if words[0] == "END" and words[1:] == ["DESIGN"]:
                            ended = True
                            break
                        if words[-1] != ";" and words[0] not in SKIPPED + ("COMPONENTS", "NETS", "SPECIALNETS"):
                            self.fail(f"unparsed statement: {text[:60]}", number)
                        if words[0] in SKIPPED:
                            section = words[0]
                        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                            section = words[0]
                            if len(words) != 3 or not words[1].isdigit():
                                self.fail(f"unparsed {section} heading", number)
                            declared[section] = int(words[1])
                        elif words[0] == "UNITS":
                            self.units = int(words[3]) if len(words) == 5 and words[3].isdigit() else None
                        elif words[0] == "DIEAREA":
                            self.die = tuple(int(word) for word in words if re.fullmatch(r"-?\d+", word))
                        continue
                    if text == f"END {section}":
                        if statement:
                            self.fail(f"{section} ends inside a statement", number)
                        section = None
                        continue
                    if section in SKIPPED:
                        continue
                    if not statement:
                        if not text.startswith("- "):
                            self.fail(f"unparsed line in {section}: {text[:60]}", number)
                        start = number
                    statement.append(text)
                    if text.endswith(";"):
                        self.statement(section, statement, start)
                        statement = []
        except UnicodeDecodeError:
            self.fail(f"a byte that is not ASCII after line {number}")
        except OSError as error:
            self.fail(f"cannot be read after line {number}: {error.strerror}")

        if not ended:
            place = f"inside {section}" if section else "before END DESIGN"
            self.fail(f"the file ends at line {number} {place}")
        if self.units is None:
            self.fail("no UNITS DISTANCE MICRONS")
        if self.die is None or len(self.die) != 4:
            self.fail("no rectangular DIEAREA")
        for section, found in (("COMPONENTS", self.components), ("NETS", self.nets),
                               ("SPECIALNETS", self.supplies)):
            if section not in declared:
                self.fail(f"no {section} section")
            if declared[section] != len(found):
                self.fail(f"{section} declares {declared[section]} and holds {len(found)}")

    def statement(self, section, lines, number):
        if section == "COMPONENTS":
            self.component(" ".join(lines), number)
        elif section == "NETS":
            self.net(lines, number)
        else:
            self.supply(lines, number)

    def component(self, text, number):
        match = COMPONENT.fullmatch(text)
        if not match:
            self.fail(f"unparsed component: {text[:60]}", number)
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        if place and not place.group(2):
            self.fail(f"unparsed placement of {name}", number)
        if name in self.components:
            self.fail(f"component {name} is given twice", number)
        place = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        self.components[name] = (master, place)

    # A net keeps its pins and a digest each of its attributes and of its
    # wiring, every line of which must read as a wire.
    def net(self, lines, number):
        words = lines[0].split(maxsplit=2)
        name = words[1] if len(words) > 1 else None
        pins = ""
        attributes = []
        wiring = []
        for offset, line in enumerate([words[2] if len(words) > 2 else ""] + lines[1:]):
            if not attributes and not wiring and not line.startswith(("+", "NEW")):
                line, plus, tail = line.partition(" + ")
                pins += " " + line
                if not plus:
                    continue
                line = "+ " + tail
            if WIRE.fullmatch(line):
                wiring.append(line)
            elif ATTRIBUTE.match(line + " ") and not wiring:
                attributes.append(line)
            else:
                self.fail(f"unparsed wiring of net {name}: {line[:60]}", number + offset)
        found = PIN.findall(pins)
        if not name or PIN.sub("", pins).strip(" ;"):
            self.fail(f"unparsed net: {lines[0][:60]}", number)
        if name in self.nets:
            self.fail(f"net {name} is given twice", number)
        self.nets[name] = (tuple(sorted(found)), digest(attributes), digest(wiring) if wiring else None)

    def supply(self, lines, number):
        words = lines[0].split()
        if len(words) < 2:
            self.fail(f"unparsed supply net: {lines[0][:60]}", number)
        self.supplies[words[1]] = digest(lines)

    def um(self, value):
        return value / self.units


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def cell_class(name, master):
    if name.startswith(ECO_PREFIX):
        if name.endswith(TAP_SUFFIX):
            return "tap"
        if GATE_MASTER.match(master):
            return "clock_gate"
        if FLOP_MASTER.match(master):
            return "scan_flop"
        return "logic"
    if REPAIR_MASTER.match(master):
        return "repair"
    return "other"


class Changes:
    def __init__(self, start, final):
        if start.units != final.units:
            raise DefError(f"{final.path} has {final.units} units a micron against {start.units}")
        self.start = start
        self.final = final
        self.cells = {kind: [] for kind in CELL_CLASSES}
        self.fill_added = 0
        self.fill_removed = 0
        self.release_cells = []
        self.new_nets = []
        self.changed_nets = []
        self.removed_nets = []
        self.supplies = []
        self.rerouted = 0
        self.compare_cells()
        self.compare_nets()

    def compare_cells(self):
        before = self.start.components
        for name, (master, place) in self.final.components.items():
            if name in before:
                old_master, old_place = before[name]
                if FILL_MASTER.match(master):
                    continue
                if old_master != master:
                    self.release_cells.append((name, "resized", f"{old_master} to {master}"))
                if old_place != place:
                    self.release_cells.append((name, "moved", f"{old_place} to {place}"))
                continue
            if FILL_MASTER.match(master):
                self.fill_added += 1
                continue
            if place is None:
                raise DefError(f"{self.final.path}: new cell {name} is not placed")
            self.cells[cell_class(name, master)].append((name, master, place))
        for name, (master, place) in before.items():
            if name in self.final.components:
                continue
            if FILL_MASTER.match(master):
                self.fill_removed += 1
            else:
                self.release_cells.append((name, "removed", master))

    # A net is routed again where it is new and has wiring, or where its
    # wiring differs from that of release 1.0.
    def compare_nets(self):
        before = self.start.nets
        for name, (pins, attributes, wiring) in self.final.nets.items():
            if name not in before:
                self.new_nets.append((name, len(pins)))
                self.rerouted += wiring is not None
                continue
            old_pins, old_attributes, old_wiring = before[name]
            self.rerouted += wiring != old_wiring
            if old_pins != pins:
                self.changed_nets.append((name, "connections"))
            elif old_wiring != wiring:
                self.changed_nets.append((name, "routing"))
            elif old_attributes != attributes:
                self.changed_nets.append((name, "attributes"))
        self.removed_nets = sorted(name for name in before if name not in self.final.nets)
        for name, text in self.final.supplies.items():
            if self.start.supplies.get(name) != text:
                self.supplies.append(name)

    def added(self):
        return sum(len(cells) for cells in self.cells.values())

    def holds(self):
        return sum(1 for name, master, place in self.cells["repair"] if HOLD_NAME.match(name))

    def changed(self, reason):
        return sum(1 for name, because in self.changed_nets if because == reason)

    # -- Lists -----------------------------------------------------------------

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        um = self.final.um
        for kind, cells in self.cells.items():
            rows = ["# name\tmaster\tx_um\ty_um\torient"]
            for name, master, (x, y, orient) in sorted(cells):
                rows.append(f"{name}\t{master}\t{um(x):.3f}\t{um(y):.3f}\t{orient}")
            write_lines(os.path.join(folder, f"cells_{kind}.txt"), rows)
        write_lines(os.path.join(folder, "cells_release_changed.txt"),
                    ["# name\tchange\tdetail"] + ["\t".join(row) for row in sorted(self.release_cells)])
        write_lines(os.path.join(folder, "nets_new.txt"),
                    ["# name\tpins"] + [f"{name}\t{count}" for name, count in sorted(self.new_nets)])
        write_lines(os.path.join(folder, "nets_changed.txt"),
                    ["# name\tchange"] + [f"{name}\t{reason}" for name, reason in sorted(self.changed_nets)])
        write_lines(os.path.join(folder, "nets_removed.txt"), ["# name"] + self.removed_nets)
        write_lines(os.path.join(folder, "summary.txt"),
                    [f"start  {self.start.path}", f"final  {self.final.path}"] + self.summary())

    def summary(self):
        counts = ", ".join(f"{kind.replace('_', ' ')} {len(cells)}" for kind, cells in self.cells.items())
        release = {change: 0 for change in ("removed", "moved", "resized")}
        for name, change, detail in self.release_cells:
            release[change] += 1
        return [
            f"cells added          {self.added()} ({counts}; {self.holds()} of the repair are hold cells)",
            f"fill                 {self.fill_added} added, {self.fill_removed} removed, not counted",
            f"release 1.0 cells    {release['removed']} removed, {release['moved']} moved, "
            f"{release['resized']} resized",
            f"nets new             {len(self.new_nets)}",
            f"nets changed         {len(self.changed_nets)} ({self.changed('connections')} connections, "
            f"{self.changed('routing')} routing only, {self.changed('attributes')} attributes only)",
            f"nets removed         {len(self.removed_nets)}",
            f"nets routed again    {self.rerouted} (new with wiring, and changed wiring)",
            f"supply nets changed  {len(self.supplies)} {' '.join(self.supplies)}".rstrip(),
        ]


def write_lines(path, rows):
    try:
        with open(path, "w") as handle:
            handle.write("\n".join(rows) + "\n")
    except OSError as error:
        raise DefError(f"cannot write {path}: {error.strerror}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="List the cells and nets that the ECO added or changed.")
    parser.add_argument("--start", required=True, help="routed DEF of release 1.0")
    parser.add_argument("--final", required=True, help="routed DEF of the ECO")
    parser.add_argument("--out", required=True, help="folder of the lists")
    arguments = parser.parse_args()

    try:
        changes = Changes(Layout(arguments.start), Layout(arguments.final))
        changes.write(arguments.out)
    except DefError as error:
        print(f"eco_changes: FAIL {error}")
        return 1

    for line in changes.summary():
        print(f"eco_changes: {line}")
    print(f"eco_changes: {changes.added()} cells added, {changes.rerouted} nets routed again, "
          f"{len(changes.new_nets)} nets new and {len(changes.changed_nets)} changed, lists in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
