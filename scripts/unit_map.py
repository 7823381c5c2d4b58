#!/usr/bin/env python3
# ==============================================================================
# unit_map.py    Placed standard cells by design unit
# ==============================================================================

import argparse
import csv
import os
import re
import sys

from check_floorplan import CheckError, Settings
from layout_reader import Layout, is_physical

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# A cell belongs to a unit when its name starts with one of the instance
# paths below. Every other name is attributed by connectivity.
UNITS = (
    ("intake",       ("u_intake", "u_mode_table")),
    ("lane_decode",  ("u_lane_decode",)),
    ("header_path",  ("u_header_path",)),
    ("write_port",   ("u_write_port",)),
    ("beat_pipe",    ("u_beat_pipe",)),
    ("crossbar",     ("u_crossbar",)),
    ("merge",        ("u_merge",)),
    ("plane_eval",   (r"g_eval\[\d+\]\.u_eval",)),
    ("collector",    ("u_collector",)),
    ("return",       ("u_return",)),
    ("ring",         ("u_ring", "u_ring_clock_mux", "u_ring_reset")),
)
OTHER = "other"
UNIT_NAMES = [name for name, _ in UNITS] + [OTHER]

UNIT_PATTERN = re.compile("|".join(
    rf"(?P<{name}>^(?:{'|'.join(prefixes)})\.)" for name, prefixes in UNITS))

# Clock tree, port buffers and the core reset synchronizer
OTHER_PATTERN = re.compile(r"^(?:u_core_reset\.|clkbuf_|(?:input|output)\d+$|\w*port_buffer\d*$)")


def unit_of_name(name):
    match = UNIT_PATTERN.match(name)
    if match:
        return match.lastgroup
    if OTHER_PATTERN.match(name):
        return OTHER
    return None


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        macro = None
        pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = {"size": None, "class": "", "pins": {}}
                    masters[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                    macro["pins"][re.sub(r"\[\d+\]$", "", words[1])] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1].rstrip(";")
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1].rstrip(";")
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None and not macro["class"]:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif pin is not None and words[:2] == ["END", pin["name"]]:
                    pin = None
    return masters


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Placement(Layout):
    def __init__(self, path):
        self.rows = []
        super().__init__(path)
        self.read_rows()

    def component(self, words):
        super().component(words)
        entry = self.components[words[1]]
        if entry["at"] is None:
            self.fail(f"component {words[1]} is not placed")
        status = max(index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER"))
        entry["orient"] = words[status + 5] if status + 5 < len(words) else "N"

    # The rows come before the components, so the reading stops there.
    def read_rows(self):
        with open(self.path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["ROW"] and len(words) >= 5:
                    self.rows.append((int(words[3]), int(words[4])))
                elif words[:1] == ["COMPONENTS"]:
                    break
        if not self.rows:
            self.fail("no ROW statements before COMPONENTS")


def cell_box(entry, size, dbu):
    width, height = size
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = entry["at"][0] / dbu, entry["at"][1] / dbu
    return x, y, x + width, y + height


# ------------------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error}")
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.parse()

    def fail(self, message):
        raise CheckError(f"{self.path}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("the file ends inside a statement")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.fail(f"'{expected}' expected before '{token}' in {self.module or 'the header'}")
        self.position += 1
        return token

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        while self.position < len(self.tokens):
            token = self.take()
            if token != "module":
                self.fail(f"unparsed word '{token}' outside a module")
            if self.module is not None:
                self.fail("holds more than one module, and only a flat netlist is read")
            self.module = self.name(self.take())
            while self.take() != ";":
                pass
            while self.statement():
                pass
        if self.module is None:
            self.fail("holds no module")

    def statement(self):
        token = self.take()
        if token == "endmodule":
            return False
        if token in DECLARATIONS:
            self.declaration(token)
        elif token == "assign":
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                self.fail(f"assign of {len(right)} bits to {len(left)}")
            self.aliases.extend(zip(left, right))
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            self.instance(token)
        else:
            self.fail(f"unparsed statement at '{token}'")
        return True

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            bits = self.range()
        while True:
            name = self.name(self.take())
            if bits is not None:
                self.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self.take() == ";":
                return

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def instance(self, master):
        name = self.name(self.take())
        if self.peek() == "#":
            self.fail(f"instance {name} has parameters, which are not read")
        self.take("(")
        pins = []
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"instance {name} is connected by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take(")")
            pins.append((pin, bits))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.fail(f"instance {name} is declared twice")
        self.instances[name] = (master, pins)

    # A constant bit is None, since it has no driver.
    def expression(self):
        token = self.take()
        if token == "{":
            bits = self.expression()
            while self.take() == ",":
                bits += self.expression()
            return bits
        if "'" in token:
            return [None] * int(token.split("'")[0])
        if not re.fullmatch(r"\\\S+|[A-Za-z_]\w*", token):
            self.fail(f"unparsed connection at '{token}'")
        name = self.name(token)
        if self.peek() == "[":
            start = self.position
            self.take("[")
            first = self.take()
            if self.peek() == ":":
                self.position = start
                return [f"{name}[{bit}]" for bit in self.range()]
            self.take("]")
            return [f"{name}[{first}]"]
        if name in self.ranges:
            return [f"{name}[{bit}]" for bit in self.ranges[name]]
        return [name]


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

PORT = -1


class Graph:
    def __init__(self, netlist, masters):
        self.names = sorted(netlist.instances)
        self.index = {name: number for number, name in enumerate(self.names)}
        self.nets = {}
        self.driver = []
        self.loads = []
        self.inputs = [[] for _ in self.names]
        self.outputs = [[] for _ in self.names]
        self.joined = self.join(netlist.aliases)

        # Ports
        for port, direction in netlist.ports.items():
            for bit in self.bits_of(netlist, port):
                net = self.net(bit)
                if direction == "input":
                    self.drive(net, PORT, bit)
                else:
                    self.loads[net].append((PORT, False))

        # Instance pins
        for number, name in enumerate(self.names):
            master, pins = netlist.instances[name]
            if master not in masters:
                raise CheckError(f"{netlist.path}: {name} is a {master}, which no LEF holds")
            declared = masters[master]["pins"]
            for pin, bits in pins:
                if pin not in declared:
                    raise CheckError(f"{netlist.path}: {master} has no pin {pin} ({name})")
                direction = declared[pin]["direction"]
                use = declared[pin]["use"]
                if use in ("POWER", "GROUND"):
                    continue
                for bit in bits:
                    if bit is None:
                        continue
                    net = self.net(bit)
                    if direction == "OUTPUT":
                        self.drive(net, number, bit)
                        self.outputs[number].append(net)
                    elif direction == "INPUT":
                        self.loads[net].append((number, use == "CLOCK"))
                        self.inputs[number].append(net)
                    else:
                        raise CheckError(f"{netlist.path}: pin {pin} of {master} is {direction}")

    @staticmethod
    def bits_of(netlist, port):
        if port in netlist.ranges:
            return [f"{port}[{bit}]" for bit in netlist.ranges[port]]
        return [port]

    # Assigned nets are merged into one, so that they have a single driver.
    @staticmethod
    def join(aliases):
        parent = {}

        def root(name):
            while parent.get(name, name) != name:
                name = parent[name]
            return name

        for left, right in aliases:
            if left is not None and right is not None:
                parent[root(left)] = root(right)
        return {name: root(name) for name in parent}

    def net(self, bit):
        bit = self.joined.get(bit, bit)
        number = self.nets.get(bit)
        if number is None:
            number = len(self.driver)
            self.nets[bit] = number
            self.driver.append(None)
            self.loads.append([])
        return number

    def drive(self, net, number, bit):
        if self.driver[net] is not None:
            raise CheckError(f"net {bit} has more than one driver")
        self.driver[net] = number


# ------------------------------------------------------------------------------
# Attribution
# ------------------------------------------------------------------------------

# Every named cell of a unit owns one bit of a mask, the bits of a unit
# being contiguous. An unnamed cell collects the bits of the named cells in
# its fan-out cone (or fan-in cone), and the unit with most bits takes it.
class Attribution:
    def __init__(self, graph, blocks):
        self.graph = graph
        count = len(graph.names)
        self.unit = [unit_of_name(name) for name in graph.names]
        self.unnamed = [unit is None and number not in blocks for number, unit in enumerate(self.unit)]
        self.basis = ["name" if unit else None for unit in self.unit]
        self.cut_edges = 0

        # Bits of the named cells
        self.bit = [None] * count
        self.spans = {}
        position = 0
        for unit in UNIT_NAMES[:-1]:
            members = [number for number in range(count) if self.unit[number] == unit]
            for number in members:
                self.bit[number] = position
                position += 1
            self.spans[unit] = (position - len(members), len(members))

        fanout = self.cones(self.fanout_step)
        fanin = {}
        for number in range(count):
            if not self.unnamed[number]:
                continue
            unit = self.vote(fanout[number])
            if unit:
                self.unit[number], self.basis[number] = unit, "fanout"
                continue
            if not fanin:
                fanin = self.cones(self.fanin_step)
            unit = self.vote(fanin[number])
            self.unit[number], self.basis[number] = (unit, "fanin") if unit else (OTHER, "none")

    def fanout_step(self, number):
        graph = self.graph
        for net in graph.outputs[number]:
            for load, clock in graph.loads[net]:
                if load != PORT and not clock:
                    yield load

    def fanin_step(self, number):
        graph = self.graph
        for net in graph.inputs[number]:
            driver = graph.driver[net]
            if driver is not None and driver != PORT:
                yield driver

    # Depth-first over unnamed cells, a cell's mask being complete when it is
    # left. An edge back into an open cell closes a loop and is cut.
    def cones(self, step):
        masks = {}
        for root in range(len(self.graph.names)):
            if not self.unnamed[root] or root in masks:
                continue
            masks[root] = None
            stack = [(root, step(root), 0)]
            while stack:
                number, neighbours, mask = stack.pop()
                for neighbour in neighbours:
                    if self.bit[neighbour] is not None:
                        mask |= 1 << self.bit[neighbour]
                    elif not self.unnamed[neighbour]:
                        continue
                    elif neighbour not in masks:
                        masks[neighbour] = None
                        stack.append((number, neighbours, mask))
                        stack.append((neighbour, step(neighbour), 0))
                        break
                    elif masks[neighbour] is None:
                        self.cut_edges += 1
                    else:
                        mask |= masks[neighbour]
                else:
                    masks[number] = mask
                    if stack:
                        parent, parent_neighbours, parent_mask = stack.pop()
                        stack.append((parent, parent_neighbours, parent_mask | mask))
        return masks

    def vote(self, mask):
        if not mask:
            return None
        best, most = None, 0
        for unit, (start, size) in self.spans.items():
            count = ((mask >> start) & ((1 << size) - 1)).bit_count()
            if count > most:
                best, most = unit, count
        return best


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def percentile(values, share):
    return values[min(len(values) - 1, int(round(share * (len(values) - 1))))]


def unit_rows(cells):
    rows = []
    for unit in UNIT_NAMES:
        members = [cell for cell in cells if cell["unit"] == unit]
        if not members:
            rows.append((unit, 0, 0, 0.0) + (None,) * 10)
            continue
        centres_x = sorted((cell["box"][0] + cell["box"][2]) / 2 for cell in members)
        centres_y = sorted((cell["box"][1] + cell["box"][3]) / 2 for cell in members)
        rows.append((
            unit, len(members), sum(cell["basis"] == "name" for cell in members),
            sum(cell["area"] for cell in members),
            min(cell["box"][0] for cell in members), min(cell["box"][1] for cell in members),
            max(cell["box"][2] for cell in members), max(cell["box"][3] for cell in members),
            percentile(centres_x, 0.05), percentile(centres_x, 0.95),
            percentile(centres_y, 0.05), percentile(centres_y, 0.95),
            sum(centres_x) / len(members), sum(centres_y) / len(members)))
    return rows


def write_report(handle, arguments, placement, origin, cells, physical, blocks, attribution):
    print(f"units of {placement.design} from {os.path.normpath(arguments.def_path)} and "
          f"{os.path.normpath(arguments.netlist)}", file=handle)
    print("unnamed cells are attributed by fan-out cone to the unit with most registers fed, "
          "else by fan-in cone", file=handle)
    print(f"coordinates in um from the core origin ({origin[0]:.3f}, {origin[1]:.3f}), "
          "percentiles and mean of the cell centres", file=handle)
    print(file=handle)

    header = ("unit", "cells", "named", "area_um2", "box_x0", "box_y0", "box_x1", "box_y1",
              "p05_x", "p95_x", "p05_y", "p95_y", "mean_x", "mean_y")
    print(f"{header[0]:<12} {header[1]:>6} {header[2]:>6} {header[3]:>9}"
          + "".join(f" {word:>7}" for word in header[4:]), file=handle)
    print("-" * 123, file=handle)
    rows = unit_rows(cells)
    for row in rows:
        text = f"{row[0]:<12} {row[1]:>6} {row[2]:>6} {row[3]:>9.1f}"
        text += "".join(f" {'-':>7}" if value is None else f" {value:>7.1f}" for value in row[4:])
        print(text, file=handle)
    print("-" * 123, file=handle)
    print(f"{'total':<12} {len(cells):>6} {sum(cell['basis'] == 'name' for cell in cells):>6} "
          f"{sum(cell['area'] for cell in cells):>9.1f}", file=handle)
    print(f"{'physical':<12} {len(physical):>6} {'':>6} {sum(physical):>9.1f}  taps, end caps, fill and decap",
          file=handle)
    for row in rows:
        if row[0] != OTHER and row[2] == 0:
            print(f"{row[0]} has no named cells, so its logic is counted with the units it feeds", file=handle)
    print(file=handle)

    # Macros
    print(f"{'macro':<28} {'master':<18} {'x0':>7} {'y0':>7} {'x1':>7} {'y1':>7}", file=handle)
    for name, master, box in blocks:
        print(f"{name:<28} {master:<18}" + "".join(f" {value:>7.2f}" for value in box), file=handle)
    print(file=handle)

    # Basis
    counts = {basis: sum(cell["basis"] == basis for cell in cells) for basis in ("name", "fanout", "fanin", "none")}
    print(f"attribution: {counts['name']} by name, {counts['fanout']} by fan-out cone, "
          f"{counts['fanin']} by fan-in cone, {counts['none']} reach no unit and are other", file=handle)
    print(f"loops: {attribution.cut_edges} edges cut", file=handle)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Attribute every placed standard cell to a design unit.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--netlist", required=True, help="gate-level Verilog of the same layout")
    parser.add_argument("--settings", nargs="+", required=True, help="layout settings, for the LEF files and margin, read in order")
    parser.add_argument("--report", help="unit table, standard output if not given")
    parser.add_argument("--map", help="CSV of instance, master, unit and basis")
    arguments = parser.parse_args()

    try:
        for path in (arguments.def_path, arguments.netlist, *arguments.settings):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        settings = Settings(arguments.settings)
        masters = read_lef(settings.words("cell_lefs") + settings.words("macro_lefs"))
        margin = settings.number("core_margin")
        placement = Placement(arguments.def_path)
        netlist = Netlist(arguments.netlist)
        placement.design = netlist.module

        # Core origin
        dbu = placement.dbu
        origin = (placement.die[0] / dbu + margin, placement.die[1] / dbu + margin)
        rows = (min(x for x, _ in placement.rows) / dbu, min(y for _, y in placement.rows) / dbu)
        if max(abs(rows[0] - origin[0]), abs(rows[1] - origin[1])) > 0.5 / dbu:
            raise CheckError(f"the rows start at {rows}, not at the die corner plus {margin} um")

        # Placement against netlist
        placed = {}
        physical = []
        blocks = []
        for name, entry in placement.components.items():
            master = masters.get(entry["master"])
            if master is None or master["size"] is None:
                raise CheckError(f"{arguments.def_path}: no LEF size for {entry['master']} ({name})")
            box = cell_box(entry, master["size"], dbu)
            box = (box[0] - origin[0], box[1] - origin[1], box[2] - origin[0], box[3] - origin[1])
            if is_physical(master):
                physical.append(master["size"][0] * master["size"][1])
                continue
            name = name.replace("\\", "")
            placed[name] = (entry["master"], box, master)
        missing = sorted(set(placed) - set(netlist.instances))
        if missing:
            raise CheckError(f"the netlist lacks {len(missing)} of the placed cells: {' '.join(missing[:5])}")
        unplaced = sorted(name for name, (master, _) in netlist.instances.items()
                          if name not in placed and not is_physical(masters.get(master, {"class": ""})))
        if unplaced:
            raise CheckError(f"the DEF lacks {len(unplaced)} of the netlist cells: {' '.join(unplaced[:5])}")
        for name, (master, _, _) in placed.items():
            if netlist.instances[name][0] != master:
                raise CheckError(f"{name} is a {master} in the DEF and a {netlist.instances[name][0]} in the netlist")

        # Attribution
        graph = Graph(netlist, masters)
        block_numbers = {graph.index[name] for name, (_, _, master) in placed.items()
                         if master["class"].startswith("BLOCK")}
        attribution = Attribution(graph, block_numbers)
    except CheckError as error:
        print(f"unit_map: cannot run: {error}", file=sys.stderr)
        return 2

    cells = []
    for name, (master_name, box, master) in sorted(placed.items()):
        number = graph.index[name]
        if number in block_numbers:
            blocks.append((name, master_name, box))
            continue
        cells.append({"name": name, "master": master_name, "box": box,
                      "area": master["size"][0] * master["size"][1],
                      "unit": attribution.unit[number], "basis": attribution.basis[number]})

    # Outputs
    if arguments.map:
        with open(arguments.map, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(("instance", "master", "unit", "basis"))
            for cell in cells:
                writer.writerow((cell["name"], cell["master"], cell["unit"], cell["basis"]))
            for name, master_name, _ in blocks:
                writer.writerow((name, master_name, "macro", "class"))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            write_report(handle, arguments, placement, origin, cells, physical, blocks, attribution)
    else:
        write_report(sys.stdout, arguments, placement, origin, cells, physical, blocks, attribution)
    return 0


if __name__ == "__main__":
    sys.exit(main())
