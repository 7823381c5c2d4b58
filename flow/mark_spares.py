# ==============================================================================
# mark_spares.py    Frames round the spare clusters of a picture
# ==============================================================================

# Run by KLayout with -rd picture=PNG -rd report=spares.rpt -rd output=PNG
# -rd def_file=final.def. The picture shows exactly the die, and each placed
# cluster of the report gets a frame round it.

import re
import sys

import pya

FRAME_UM     = 8.0
FRAME_PIXELS = 3
FRAME_COLOUR = 0xFFFFFFFF


def die_area(def_file):
    units = None
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
    sys.exit(f"mark_spares: no DIEAREA in {def_file}")


def clusters(report):
    placed = []
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 6 and words[0].startswith("spare_") and words[5] == "placed":
                placed.append((float(words[3]), float(words[4])))
    if not placed:
        sys.exit(f"mark_spares: no placed cluster in {report}")
    return placed


picture = pya.PixelBuffer.read_png(picture)
x0, y0, x1, y1 = die_area(def_file)
scale = picture.width() / (x1 - x0)
for x, y in clusters(report):
    centre_x = (x + 1.35 - x0) * scale
    centre_y = picture.height() - (y + 0.4 - y0) * scale
    half = FRAME_UM / 2 * scale
    left, right = int(centre_x - half), int(centre_x + half)
    top, bottom = int(centre_y - half), int(centre_y + half)
    for step in range(FRAME_PIXELS):
        for column in range(left, right + 1):
            for row in (top + step, bottom - step):
                if 0 <= column < picture.width() and 0 <= row < picture.height():
                    picture.set_pixel(column, row, FRAME_COLOUR)
        for row in range(top, bottom + 1):
            for column in (left + step, right - step):
                if 0 <= column < picture.width() and 0 <= row < picture.height():
                    picture.set_pixel(column, row, FRAME_COLOUR)
picture.write_png(output)
print(f"mark_spares: {len(clusters(report))} clusters framed in {output}")
