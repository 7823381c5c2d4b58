#!/usr/bin/env python3
# ==============================================================================
# compact_pins.py    North and east pins of release 1.0, scaled
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_floorplan import CheckError, Settings  # noqa: E402

PIN = re.compile(r"- (\S+) \+ NET (\S+) \+ DIRECTION (\S+) \+ USE SIGNAL\s+\+ PORT\s+"
                 r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                 r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;")


def fail(message):
    print(f"compact_pins: {message}", file=sys.stderr)
    sys.exit(2)


def tracks(text, axis, layer):
    match = re.search(rf"TRACKS {axis} (-?\d+) DO \d+ STEP (\d+) LAYER {layer} ;", text)
    if not match:
        fail(f"no {axis} tracks of {layer} in the reference")
    return int(match.group(1)), int(match.group(2))


def snap(position, offset, step):
    return offset + ((position - offset) * 2 + step) // (2 * step) * step


# Each pin's place is scaled between the pins that the floorplan places
# itself (the anchors), so that it keeps its order among them. The pins then
# go to tracks in the reference order, at least the reference's closest
# spacing apart, pushed forward from the pin before and back from the one
# after.
def spread(pins, anchors, old_length, new_length, offset, step, low, high):
    positions = sorted(position for _, position in pins)
    spacing = min(b - a for a, b in zip(positions, positions[1:]))
    spacing = -(-spacing // step) * step
    points = sorted([(0, 0), (old_length, new_length)] + anchors)

    def scaled(position):
        for (old_a, new_a), (old_b, new_b) in zip(points, points[1:]):
            if old_a <= position <= old_b:
                return new_a + (position - old_a) * (new_b - new_a) / (old_b - old_a)
        fail(f"position {position} lies outside the reference edge")

    items = [(position, name, None) for name, position in pins] + \
            [(old, None, snap(new, offset, step)) for old, new in anchors]
    items.sort(key=lambda item: item[0])
    tracks = [fixed if name is None else snap(round(scaled(position)), offset, step)
              for position, name, fixed in items]
    for index in range(1, len(items)):
        if items[index][1] is not None:
            tracks[index] = max(tracks[index], tracks[index - 1] + spacing)
    for index in range(len(items) - 2, -1, -1):
        if items[index][1] is not None:
            tracks[index] = min(tracks[index], tracks[index + 1] - spacing)
    for index, (position, name, _) in enumerate(items):
        label = name or "an anchor"
        if index and tracks[index] < tracks[index - 1] + spacing:
            fail(f"no room for {label} in its order at {tracks[index] / 1000:.3f} um")
        if name is not None and not low <= tracks[index] <= high:
            fail(f"pin {name} falls outside the edge at {tracks[index] / 1000:.3f} um")
    return [(name, track) for (position, name, _), track in zip(items, tracks) if name is not None]


def main():
    parser = argparse.ArgumentParser(description="Scale the north and east pins of a reference layout.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="layout settings, read in order")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        settings = Settings(arguments.settings)
        margin = settings.number("core_margin")
        die_width = settings.number("frozen_core_sites") * settings.number("site_width") + 2 * margin
        die_height = settings.number("frozen_core_rows") * settings.number("row_height") + 2 * margin
        scan_low, scan_high = (float(value) for value in settings.words("scan_pin_span"))
        scan_chains = int(settings.number("scan_chain_count"))
        scan_in, scan_out = settings.text("scan_in_port"), settings.text("scan_out_port")
        clock = settings.text("clock_pin_north")
        keepout_um = settings.number("pin_corner_keepout")
    except CheckError as error:
        fail(str(error))

    try:
        text = open(arguments.reference).read()
    except OSError as error:
        fail(f"cannot read {arguments.reference}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    if not units or not die:
        fail("the reference has no units or die area")
    dbu = int(units.group(1))
    old_width, old_height = int(die.group(1)), int(die.group(2))
    width = round(die_width * dbu)
    height = round(die_height * dbu)
    keepout = round(keepout_um * dbu)

    # The clock and scan pins, where the floorplan puts them
    fixed = {clock: width // 2}
    for chain in range(scan_chains):
        y = margin + scan_low + (scan_high - scan_low) * (chain + 0.5) / scan_chains
        fixed[f"{scan_in}[{chain}]"] = round(y * dbu)
        fixed[f"{scan_out}[{chain}]"] = round((y + 1.0) * dbu)

    # Pins by edge, west and south ones left to the floorplan
    shapes = {}
    places = {}
    north, east = [], []
    for match in PIN.finditer(text):
        name, net, direction, layer = match.group(1, 2, 3, 4)
        box = [int(value) for value in match.group(5, 6, 7, 8)]
        x, y = int(match.group(9)), int(match.group(10))
        shapes[name] = (net, direction, layer, box)
        places[name] = (x, y)
        if name in fixed or name.startswith((scan_in + "[", scan_out + "[")):
            continue
        distances = {"north": old_height - y, "east": old_width - x, "south": y, "west": x}
        side = min(distances, key=distances.get)
        if side == "north":
            north.append((name, x))
        elif side == "east":
            east.append((name, y))
    if not north or not east:
        fail("the reference has no north or no east pins")
    missing = [name for name in fixed if name not in shapes]
    if missing:
        fail(f"the reference lacks {' '.join(missing)}")

    north_offset, north_step = tracks(text, "X", shapes[north[0][0]][2])
    east_offset, east_step = tracks(text, "Y", shapes[east[0][0]][2])
    north_anchors = [(places[name][0], value) for name, value in fixed.items()
                     if old_height - places[name][1] < old_width - places[name][0]]
    east_anchors = [(places[name][1], value) for name, value in fixed.items()
                    if old_width - places[name][0] < old_height - places[name][1]]
    north_placed = spread(north, north_anchors, old_width, width, north_offset, north_step,
                          keepout, width - keepout)
    east_placed = spread(east, east_anchors, old_height, height, east_offset, east_step,
                         keepout, height - keepout)

    # Written as the floorplan reads a reference layout
    lines = ["VERSION 5.8 ;", "DESIGN pins ;", f"UNITS DISTANCE MICRONS {dbu} ;",
             f"DIEAREA ( 0 0 ) ( {width} {height} ) ;", f"PINS {len(north_placed) + len(east_placed)} ;"]
    for edge, placed in (("north", north_placed), ("east", east_placed)):
        for name, track in placed:
            net, direction, layer, box = shapes[name]
            half_height = (box[3] - box[1]) // 2
            half_width = (box[2] - box[0]) // 2
            x, y = (track, height - half_height) if edge == "north" else (width - half_width, track)
            lines.append(f"    - {name} + NET {net} + DIRECTION {direction} + USE SIGNAL")
            lines.append("      + PORT")
            lines.append(f"        + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
            lines.append(f"        + FIXED ( {x} {y} ) N ;")
    lines += ["END PINS", "END DESIGN", ""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"compact_pins: {len(north_placed)} north and {len(east_placed)} east pins on a "
          f"{die_width:.3f} x {die_height:.3f} um die")
    return 0


if __name__ == "__main__":
    sys.exit(main())
