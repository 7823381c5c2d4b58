#!/usr/bin/env python3
# ==============================================================================
# unit_picture.py    Layout picture with the cells coloured by unit
# ==============================================================================

import argparse
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from check_floorplan import CheckError, Settings
from layout_reader import is_physical
from unit_map import UNIT_NAMES, Placement, cell_box, read_lef

# ------------------------------------------------------------------------------
# Style
# ------------------------------------------------------------------------------

COLOURS = {
    "intake":      0x1f77b4,
    "lane_decode": 0xff7f0e,
    "header_path": 0xe377c2,
    "write_port":  0x8c564b,
    "beat_pipe":   0xbcbd22,
    "crossbar":    0xd62728,
    "merge":       0xff9896,
    "plane_eval":  0x9467bd,
    "collector":   0x2ca02c,
    "return":      0x17becf,
    "ring":        0x7f7f7f,
    "other":       0x000000,
}
MACRO_LAYER    = 100
OUTLINE_LAYER  = 101
PIN_LAYER      = 102
TEXT_LAYER     = 103
PIN_LENGTH     = 3.0
LEGEND_WIDTH   = 62.0
MARGIN         = 8.0


def macro_label(name):
    for pattern, label in ((r"u_bank_(\d+)\.", r"B\1"), (r"u_bank_header\.", "Header"),
                           (r"u_return\.u_rb(\d+)\.", r"RB\1")):
        match = re.match(pattern, name)
        if match:
            return match.expand(label)
    return name


def read_map(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise CheckError(f"cannot read unit map {path}: {error}")
    if not rows or set(rows[0]) != {"instance", "master", "unit", "basis"}:
        raise CheckError(f"{path}: no instance, master, unit and basis columns")
    return {row["instance"]: row["unit"] for row in rows}


# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------

def draw(placement, masters, units, title):
    layout = db.Layout()
    layout.dbu = 1.0 / placement.dbu
    top = layout.create_cell(placement.design)
    layers = {unit: layout.layer(number + 1, 0) for number, unit in enumerate(UNIT_NAMES)}
    for number in (MACRO_LAYER, OUTLINE_LAYER, PIN_LAYER, TEXT_LAYER):
        layers[number] = layout.layer(number, 0)

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    def text(string, x, y, halign=0, valign=1, rotate=False):
        label = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
        label.halign, label.valign = halign, valign
        top.shapes(layers[TEXT_LAYER]).insert(label)

    # Cells and macros
    dbu = placement.dbu
    found = set()
    counts = {unit: 0 for unit in UNIT_NAMES}
    for name, entry in placement.components.items():
        master = masters.get(entry["master"])
        if master is None or master["size"] is None:
            raise CheckError(f"{placement.path}: no LEF size for {entry['master']} ({name})")
        if is_physical(master):
            continue
        name = name.replace("\\", "")
        unit = units.get(name)
        if unit is None:
            raise CheckError(f"{name} is not in the unit map")
        found.add(name)
        outline = box(*cell_box(entry, master["size"], dbu))
        if unit == "macro":
            top.shapes(layers[MACRO_LAYER]).insert(outline)
            text(macro_label(name), outline.center().x, outline.center().y, halign=1)
        elif unit in counts:
            top.shapes(layers[unit]).insert(outline)
            counts[unit] += 1
        else:
            raise CheckError(f"{name} has the unknown unit {unit}")
    stale = set(units) - found
    if stale:
        raise CheckError(f"{len(stale)} cells of the unit map are not in {placement.path}, "
                         f"for example {sorted(stale)[0]}")

    # Die
    x0, y0, x1, y1 = (value / dbu for value in placement.die)
    top.shapes(layers[OUTLINE_LAYER]).insert(box(x0, y0, x1, y1))

    # Pins stand out of the die, one mark each, and every edge is labelled
    # with the prefixes of its pins.
    edges = {"north": set(), "south": set(), "east": set(), "west": set()}
    for name, pin in placement.pins.items():
        if pin["use"] != "SIGNAL" or pin["at"] is None:
            continue
        x, y = pin["at"][0] / dbu, pin["at"][1] / dbu
        distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distance, key=distance.get)
        edges[edge].add(re.sub(r"_.*|\[.*", "_*", name) if "_" in name else name)
        half = 0.1
        mark = {"north": box(x - half, y1, x + half, y1 + PIN_LENGTH),
                "south": box(x - half, y0 - PIN_LENGTH, x + half, y0),
                "east": box(x1, y - half, x1 + PIN_LENGTH, y + half),
                "west": box(x0 - PIN_LENGTH, y - half, x0, y + half)}[edge]
        top.shapes(layers[PIN_LAYER]).insert(mark)
    gap = PIN_LENGTH + 1.0
    if edges["north"]:
        text(" ".join(sorted(edges["north"])), x0, y1 + gap, valign=2)
    if edges["south"]:
        text(" ".join(sorted(edges["south"])), x0, y0 - gap, valign=0)
    if edges["east"]:
        text(" ".join(sorted(edges["east"])), x1 + gap + 2.0, y0, rotate=True)
    if edges["west"]:
        text(" ".join(sorted(edges["west"])), x0 - gap, y0, rotate=True)

    # Legend
    left = x1 + MARGIN + 6.0
    row = 9.0
    text(title, left, y1, valign=2)
    # A unit without registers, such as the merge, has its logic counted with
    # the units that it feeds.
    entries = [(unit, f"{unit.replace('_', ' ')}  {counts[unit] or 'in its loads'}") for unit in UNIT_NAMES]
    entries.append((MACRO_LAYER, "macro"))
    for number, (layer, label) in enumerate(entries):
        y = y1 - (number + 1.5) * row
        top.shapes(layers[layer]).insert(box(left, y - 2.5, left + 6.0, y + 2.5))
        text(label, left + 9.0, y)

    extent = box(x0 - MARGIN, y0 - MARGIN - 6.0, x1 + MARGIN + LEGEND_WIDTH, y1 + MARGIN + 6.0)
    return layout, layers, extent


# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

def render(layout, layers, extent, path, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", "3.2")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    styles = [(layers[unit], COLOURS[unit], COLOURS[unit], 0) for unit in UNIT_NAMES]
    styles += [(layers[MACRO_LAYER], 0xeeeeee, 0x000000, 0),
               (layers[OUTLINE_LAYER], 0xffffff, 0x000000, 1),
               (layers[PIN_LAYER], 0x000000, 0x000000, 0),
               (layers[TEXT_LAYER], 0x000000, 0x000000, 0)]
    for index, fill, frame, pattern in styles:
        info = layout.get_info(index)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    height = int(round(width * extent.height() / extent.width()))
    view.zoom_box(extent)
    view.save_image_with_options(path, width, height, 0, 2, 0, extent, False)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draw the standard cells of a layout coloured by unit.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--map", required=True, help="unit map CSV of the same DEF")
    parser.add_argument("--settings", nargs="+", required=True, help="layout settings, for the LEF files, read in order")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--title", help="legend title, the DEF file name if not given")
    arguments = parser.parse_args()

    try:
        for path in (arguments.def_path, arguments.map, *arguments.settings):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        settings = Settings(arguments.settings)
        masters = read_lef(settings.words("cell_lefs") + settings.words("macro_lefs"))
        units = read_map(arguments.map)
        placement = Placement(arguments.def_path)
        placement.design = settings.text("design_top")
        title = arguments.title or os.path.basename(arguments.def_path)
        layout, layers, extent = draw(placement, masters, units, title)
    except CheckError as error:
        print(f"unit_picture: cannot run: {error}", file=sys.stderr)
        return 2

    render(layout, layers, extent, arguments.out, arguments.width)
    print(f"unit_picture: {arguments.out} from {os.path.normpath(arguments.def_path)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
