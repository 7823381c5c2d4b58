#!/usr/bin/env python3
# ==============================================================================
# drop_hotspots.py    Worst static drop points and the power around them
# ==============================================================================

import argparse
import csv
import heapq
import math
import os
import re
import sys
from array import array

NETS = ("VDD", "VSS")
RADII = (3.0, 6.0, 12.0)
WORST_COUNT = 10
NEARBY = 1.0

SETTING = re.compile(r"^set ::so::(\w+) (.*)$")
TCL_WORD = re.compile(r'\s*"((?:[^"\\]|\\.)*)"')
SOURCE = re.compile(r'\s*\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')
LOG_DROP = re.compile(r"^Worstcase IR drop:\s*(\S+) V")
LOG_SHARE = re.compile(r"^Percentage drop\s*:\s*(\S+) %")
LEF_SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
SPECIAL_NET = re.compile(r"^\s*-\s+(\S+)\s")
SPECIAL_WIRE = re.compile(r"^\s*(?:\+\s+ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\w+))?"
                          r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)(?:\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\))?"
                          r"(?:\s+([A-Za-z]\S*))?\s*;?\s*$")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
KINDS = ("clkbuf", "ICG", "SDF", "other")


class DropError(Exception):
    pass


# Names differ in escapes only: the DEF and the voltage file keep the
# backslashes of the bus brackets, and the Tcl lists lose them.
def plain(name):
    return name.replace("\\", "")


def kind_of(name, master):
    if master.startswith("BUF") and name.startswith("clkbuf"):
        return "clkbuf"
    if master.startswith("ICG"):
        return "ICG"
    if master.startswith("SDF"):
        return "SDF"
    return "other"


def open_file(path):
    try:
        return open(path, newline="")
    except OSError as error:
        raise DropError(f"cannot read {path}: {error.strerror}")


# ------------------------------------------------------------------------------
# Sign-off input files
# ------------------------------------------------------------------------------

def tcl_words(text, path, name):
    words = []
    position = 0
    while position < len(text.rstrip()):
        match = TCL_WORD.match(text, position)
        if not match:
            raise DropError(f"{path}: cannot parse ::so::{name} near '{text[position:position + 40]}'")
        words.append(re.sub(r"\\(.)", r"\1", match.group(1)))
        position = match.end()
    return words


def read_settings(path):
    settings = {}
    with open_file(path) as handle:
        for line in handle:
            match = SETTING.match(line.rstrip("\n"))
            if match:
                settings[match.group(1)] = match.group(2)
    for name in ("volts", "watts", "sources"):
        if name not in settings:
            raise DropError(f"{path}: no ::so::{name} section")

    volts = tcl_words(settings["volts"], path, "volts")
    if len(volts) != 1:
        raise DropError(f"{path}: cannot parse ::so::volts")

    # Watts
    body = settings["watts"]
    if not (body.startswith("[list ") and body.endswith("]")):
        raise DropError(f"{path}: cannot parse ::so::watts")
    words = tcl_words(body[len("[list "):-1], path, "watts")
    if len(words) % 2 or not words:
        raise DropError(f"{path}: ::so::watts holds no name and power pairs")
    watts = {}
    for name, value in zip(words[0::2], words[1::2]):
        try:
            watts[plain(name)] = float(value)
        except ValueError:
            raise DropError(f"{path}: power '{value}' of {name} is no number")

    # Sources, boxes in DB units
    body = settings["sources"]
    if not (body.startswith("[list ") and body.endswith("]")):
        raise DropError(f"{path}: cannot parse ::so::sources")
    body = body[len("[list "):-1]
    sources = []
    position = 0
    while position < len(body.rstrip()):
        match = SOURCE.match(body, position)
        if not match:
            raise DropError(f"{path}: cannot parse ::so::sources near '{body[position:position + 40]}'")
        sources.append((match.group(1), *(int(value) for value in match.groups()[1:])))
        position = match.end()
    if not sources:
        raise DropError(f"{path}: ::so::sources is empty")
    try:
        supply = float(volts[0])
    except ValueError:
        raise DropError(f"{path}: supply '{volts[0]}' is no number")
    return supply, watts, sources


def read_log(path):
    drop = share = None
    with open_file(path) as handle:
        for line in handle:
            match = LOG_DROP.match(line)
            if match:
                drop = float(match.group(1))
            match = LOG_SHARE.match(line)
            if match:
                share = float(match.group(1))
    if drop is None or share is None:
        raise DropError(f"{path}: no worst drop reported")
    return drop, share


# DEF through SPECIALNETS
def read_layout(path):
    masters = {}
    macros = []
    rails = {}
    stacks = {}
    units = None
    section = None
    net = None
    seen = set()
    with open_file(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("SPECIALNETS "):
                    section = "SPECIALNETS"
                continue
            if line.startswith("END " + section):
                seen.add(section)
                if section == "SPECIALNETS":
                    break
                section = None
                continue

            # Components
            if section == "COMPONENTS":
                if not line.lstrip().startswith("-"):
                    continue
                match = COMPONENT.match(line)
                if not match:
                    raise DropError(f"{path}:{number}: cannot parse component")
                name, master, x, y, orient = match.groups()
                masters[plain(name)] = master
                if master.startswith("fakeram"):
                    macros.append((plain(name), master, int(x), int(y), orient))
                continue

            # Rails and via stacks
            match = SPECIAL_NET.match(line)
            if match:
                net = match.group(1)
                continue
            match = SPECIAL_WIRE.match(line)
            if not match:
                raise DropError(f"{path}:{number}: cannot parse special wire")
            layer, width, shape, x0, y0, x1, y1, via = match.groups()
            if layer != "M2":
                continue
            if via and via.upper().startswith("VIA23"):
                stacks.setdefault((net, int(y0)), []).append(int(x0))
            elif shape == "FOLLOWPIN" and x1 is not None:
                end = int(x0) if x1 == "*" else int(x1)
                rails.setdefault((net, int(y0)), []).append((min(int(x0), end), max(int(x0), end)))
    for section in ("COMPONENTS", "SPECIALNETS"):
        if section not in seen:
            raise DropError(f"{path}: no complete {section} section")
    if units is None:
        raise DropError(f"{path}: no UNITS DISTANCE MICRONS")
    for places in stacks.values():
        places.sort()
    return units, masters, macros, rails, stacks


def read_macro_size(path):
    with open_file(path) as handle:
        for line in handle:
            match = LEF_SIZE.match(line)
            if match:
                return float(match.group(1)), float(match.group(2))
    raise DropError(f"{path}: no SIZE")


# Voltage file, streamed
def read_voltages(path, net, watts):
    node_x, node_y, voltages = array("d"), array("d"), array("d")
    cells = {}
    worst = []
    sign = -1.0 if net == "VDD" else 1.0
    worst_node = (-math.inf, None, None)
    with open_file(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise DropError(f"{path}: unexpected header {header}")
        for row in reader:
            if len(row) != 6:
                raise DropError(f"{path}:{reader.line_num}: {len(row)} fields, not 6")
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise DropError(f"{path}:{reader.line_num}: cannot parse '{','.join(row)}'")
            node_x.append(x)
            node_y.append(y)
            voltages.append(voltage)
            name = plain(row[0])

            # Worst node and cells
            if sign * voltage > worst_node[0]:
                worst_node = (sign * voltage, name, len(voltages) - 1)
            if name in watts:
                cells[name] = (x, y, voltage)
                entry = (sign * voltage, name)
                if len(worst) < WORST_COUNT:
                    heapq.heappush(worst, entry)
                elif entry > worst[0]:
                    heapq.heapreplace(worst, entry)
    if not voltages:
        raise DropError(f"{path}: no voltages")
    return node_x, node_y, voltages, cells, sorted(worst, reverse=True), worst_node[1:]


# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------

class Run:
    def __init__(self, label, folder):
        self.label = label
        self.folder = folder
        if not os.path.isdir(os.path.join(folder, "ir")):
            raise DropError(f"{folder}: no ir/ folder")
        units, self.masters, placed, self.rails, self.stacks = \
            read_layout(os.path.join(folder, "layout", "final.def"))
        self.units = units

        # Macro boxes
        self.macros = []
        sizes = {}
        for name, master, x, y, orient in placed:
            if master not in sizes:
                sizes[master] = read_macro_size(os.path.join(folder, "macros", master, "signoff_view.lef"))
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.macros.append((name, master, x / units, y / units, x / units + width, y / units + height))
        self.nets = {net: self.read_net(net, units) for net in NETS}

    def read_net(self, net, units):
        stem = os.path.join(self.folder, "ir", net)
        supply, watts, sources = read_settings(stem + ".tcl")
        log_drop, log_share = read_log(stem + ".log")
        node_x, node_y, voltages, cells, worst, (node, index) = \
            read_voltages(stem + ".voltage.csv", net, watts)

        # Powered cells not placed
        missing = [name for name in watts if name not in cells and name not in self.masters]
        if missing:
            raise DropError(f"{stem}.tcl: {len(missing)} powered instances not in the layout, "
                            f"first {missing[0]}")

        # Nodes by 1 um bin
        bins = {}
        for position in range(len(voltages)):
            bins.setdefault((int(node_x[position]), int(node_y[position])), []).append(position)
        boxes = [tuple(value / units for value in source[1:]) for source in sources]
        return {"supply": supply, "watts": watts, "boxes": boxes, "log": (log_drop, log_share),
                "node_x": node_x, "node_y": node_y, "voltages": voltages, "bins": bins, "cells": cells,
                "worst": worst, "node": node, "point": (node_x[index], node_y[index]),
                "node_drop": self.drop_of(net, supply, voltages[index])}

    @staticmethod
    def drop_of(net, supply, voltage):
        return supply - voltage if net == "VDD" else voltage

    def drop(self, net, voltage):
        return self.drop_of(net, self.nets[net]["supply"], voltage)

    # Worst node near a point
    def drop_near(self, net, x, y):
        data = self.nets[net]
        best = None
        for bin_x in range(int(x - NEARBY) - 1, int(x + NEARBY) + 2):
            for bin_y in range(int(y - NEARBY) - 1, int(y + NEARBY) + 2):
                for index in data["bins"].get((bin_x, bin_y), ()):
                    if abs(data["node_x"][index] - x) <= NEARBY and abs(data["node_y"][index] - y) <= NEARBY:
                        drop = self.drop(net, data["voltages"][index])
                        best = drop if best is None else max(best, drop)
        return best

    # A macro counts when its box comes within the radius. Its power is
    # kept apart, since the solver spreads it over the whole macro.
    def window(self, net, x, y, radius):
        data = self.nets[net]
        total = {"cells": 0, "watts": 0.0, "macros": 0, "macro_watts": 0.0}
        for kind in KINDS:
            total[kind] = [0, 0.0]
        for name, (cell_x, cell_y, _) in data["cells"].items():
            if math.hypot(cell_x - x, cell_y - y) <= radius:
                power = data["watts"][name]
                kind = kind_of(name, self.masters.get(name, ""))
                total["cells"] += 1
                total["watts"] += power
                total[kind][0] += 1
                total[kind][1] += power
        for name, master, x0, y0, x1, y1 in self.macros:
            if box_distance(x, y, (x0, y0, x1, y1)) <= radius:
                total["macros"] += 1
                total["macro_watts"] += data["watts"].get(name, 0.0)
        return total

    # The M1 and M2 rails take current only at the M2-M5 via stacks under
    # the M5 straps. Where a macro halo cuts a rail, the piece beyond the
    # last stack is a dead end fed from one side.
    def rail(self, net, x, y):
        units = self.units
        level = round(y * units)
        spot = round(x * units)
        pieces = [piece for piece in self.rails.get((net, level), ())
                  if piece[0] - units // 2 <= spot <= piece[1] + units // 2]
        if not pieces:
            return None
        start, end = pieces[0]
        stacks = [place for place in self.stacks.get((net, level), ()) if start <= place <= end]
        west = max((place for place in stacks if place <= spot), default=None)
        east = min((place for place in stacks if place >= spot), default=None)
        result = {"y": level / units, "start": start / units, "end": end / units,
                  "west": None if west is None else west / units,
                  "east": None if east is None else east / units,
                  "dead_end": None, "cells": 0, "amps": 0.0, "load": 0.0}
        if west is None and east is not None:
            result["dead_end"] = (start / units, (east - start) / units)
            feed, lower, upper = east, start, east
        elif east is None and west is not None:
            result["dead_end"] = (end / units, (end - west) / units)
            feed, lower, upper = west, west, end
        else:
            return result

        # Load on the dead end
        data = self.nets[net]
        for name, (cell_x, cell_y, _) in data["cells"].items():
            if round(cell_y * units) == level and lower <= round(cell_x * units) <= upper:
                amps = data["watts"][name] / data["supply"]
                result["cells"] += 1
                result["amps"] += amps
                result["load"] += amps * abs(feed / units - cell_x)
        return result

    # Nearest source box and strap
    def source_distance(self, net, x, y):
        boxes = self.nets[net]["boxes"]
        nearest = min(box_distance(x, y, box) for box in boxes)
        strap = min(abs(x - (box[0] + box[2]) / 2) for box in boxes)
        return nearest, strap


def box_distance(x, y, box):
    x0, y0, x1, y1 = box
    return math.hypot(max(x0 - x, 0.0, x - x1), max(y0 - y, 0.0, y - y1))


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def print_worst(run, net):
    data = run.nets[net]
    supply = data["supply"]
    log_drop, log_share = data["log"]
    x, y = data["point"]
    print(f"\n{run.label} {net}  ({run.folder})")
    print(f"  log worst drop {log_drop * 1000:.3f} mV ({log_share:.2f}%)")
    print(f"  worst node {data['node_drop'] * 1000:.3f} mV ({100 * data['node_drop'] / supply:.3f}%) "
          f"at {x:.3f} {y:.3f} of {data['node']} ({run.masters.get(data['node'], '?')})")
    nearest, strap = run.source_distance(net, x, y)
    print(f"  nearest {net} source box {nearest:.2f} um, nearest {net} M7 strap {strap:.2f} um in x")

    # Rail of the worst node
    rail = run.rail(net, x, y)
    if rail is None:
        print(f"  no {net} rail found at the node")
    else:
        stacks = " and ".join(f"{side} {rail[side]:.3f}" for side in ("west", "east") if rail[side] is not None)
        print(f"  {net} rail y {rail['y']:.3f} from {rail['start']:.3f} to {rail['end']:.3f}, "
              f"nearest via stacks {stacks or 'none'}")
        if rail["dead_end"]:
            end, length = rail["dead_end"]
            print(f"  dead end at {end:.3f}, {length:.2f} um beyond the last stack: {rail['cells']} cells, "
                  f"{rail['amps'] * 1e6:.2f} uA, current x distance {rail['load'] * 1e6:.1f} uA um")

    # Worst powered cells
    print(f"  {'Rank':>4}  {'Instance':<52} {'Master':<22} {'X':>8} {'Y':>8} {'Drop mV':>8} {'%':>6} "
          f"{'Power uW':>9} {'From 1st':>8}")
    first = None
    for rank, (_, cell) in enumerate(data["worst"], 1):
        cell_x, cell_y, voltage = data["cells"][cell]
        first = first or (cell_x, cell_y)
        drop = run.drop(net, voltage)
        print(f"  {rank:>4}  {cell:<52.52} {run.masters.get(cell, '?'):<22.22} {cell_x:>8.3f} {cell_y:>8.3f} "
              f"{drop * 1000:>8.3f} {100 * drop / supply:>6.3f} {data['watts'][cell] * 1e6:>9.2f} "
              f"{math.hypot(cell_x - first[0], cell_y - first[1]):>8.2f}")


def print_windows(runs, net):
    print(f"\n{net} windows round each run's worst node (count/uW; cells by their supply node; "
          f"Dead end: current x distance on the node's rail, uA um)")
    print(f"  {'Point of':<8} {'X':>8} {'Y':>8}  {'In run':<8} {'Drop mV':>8} {'Radius':>6} {'Cells':>6} "
          f"{'Power':>8} {'clkbuf':>12} {'ICG':>12} {'SDF':>12} {'other':>13} {'Macros':>13} "
          f"{'Source um':>9} {'Strap dx':>8} {'Dead end':>8}")
    for owner in runs:
        x, y = owner.nets[net]["point"]
        for run in runs:
            drop = run.drop_near(net, x, y)
            nearest, strap = run.source_distance(net, x, y)
            rail = run.rail(net, x, y)
            load = f"{rail['load'] * 1e6:8.1f}" if rail and rail["dead_end"] else f"{'-':>8}"
            for radius in RADII:
                total = run.window(net, x, y, radius)
                kinds = " ".join(f"{total[kind][0]:>4}/{total[kind][1] * 1e6:<7.1f}" for kind in KINDS)
                drop_text = f"{drop * 1000:8.3f}" if drop is not None else f"{'-':>8}"
                line = (f"  {owner.label:<8} {x:>8.3f} {y:>8.3f}  {run.label:<8} {drop_text} {radius:>6g} "
                        f"{total['cells']:>6} {total['watts'] * 1e6:>8.1f} {kinds} "
                        f"{total['macros']:>3}/{total['macro_watts'] * 1e6:<9.1f} {nearest:>9.2f} {strap:>8.2f} "
                        f"{load if radius == RADII[0] else '':>8}")
                print(line.rstrip())
        print()


def main():
    parser = argparse.ArgumentParser(description="Worst static drop points and the power around them.")
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=DIR",
                        help="sign-off output folder, optionally labelled")
    arguments = parser.parse_args()

    # Runs
    runs = []
    try:
        for text in arguments.run:
            label, _, folder = text.rpartition("=")
            runs.append(Run(label or os.path.basename(os.path.normpath(folder)), folder))
    except DropError as error:
        print(f"drop_hotspots: FAIL {error}")
        return 1

    # Tables
    for net in NETS:
        for run in runs:
            print_worst(run, net)
    for net in NETS:
        print_windows(runs, net)
    return 0


if __name__ == "__main__":
    sys.exit(main())
