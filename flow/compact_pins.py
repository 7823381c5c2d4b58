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


# Each pin goes to the free track nearest its scaled place, in the reference
# order, at least the reference's closest spacing after the one before.
def spread(pins, scale, offset, step, blocked, low, high):
    positions = sorted(pin[1] for pin in pins)
    spacing = min(b - a for a, b in zip(positions, positions[1:]))
    spacing = -(-spacing // step) * step
    placed = []
    last = None
    for name, position in sorted(pins, key=lambda pin: pin[1]):
        track = offset + round((position * scale - offset) / step) * step
        if last is not None:
            track = max(track, last + spacing)
        while any(abs(track - other) < spacing for other in blocked):
            track += step
        if track < low or track > high:
            fail(f"pin {name} falls outside the edge at {track / 1000:.3f} um")
        placed.append((name, track))
        last = track
    return placed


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
    north, east = [], []
    for match in PIN.finditer(text):
        name, net, direction, layer = match.group(1, 2, 3, 4)
        box = [int(value) for value in match.group(5, 6, 7, 8)]
        x, y = int(match.group(9)), int(match.group(10))
        shapes[name] = (net, direction, layer, box)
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
    north_placed = spread(north, width / old_width, north_offset, north_step,
                          [value for name, value in fixed.items() if shapes[name][2] == shapes[north[0][0]][2]],
                          keepout, width - keepout)
    east_placed = spread(east, height / old_height, east_offset, east_step,
                         [value for name, value in fixed.items() if shapes[name][2] == shapes[east[0][0]][2]],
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
