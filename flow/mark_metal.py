# ==============================================================================
# mark_metal.py    Rerouted nets and used spares drawn on a picture
# ==============================================================================

# Run by KLayout with -rd picture=PNG -rd def_file=final.def -rd nets=LIST
# -rd spares=NAMES -rd window="X0 Y0 X1 Y1" -rd output=PNG. The picture shows
# exactly the window, in um.

import re
import sys

import pya

NET_COLOURS  = [0xFFFF3030, 0xFF30A0FF, 0xFFFFD000, 0xFF40FF40, 0xFFFF60FF, 0xFF00FFFF, 0xFFFF8000, 0xFFFFFFFF]
LINE_PIXELS  = 3
FRAME_PIXELS = 3
FRAME_COLOUR = 0xFFFFFFFF


def fail(message):
    sys.exit(f"mark_metal: FAIL {message}")


def read_def(path, wanted, cells):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no units in {path}")
    units = float(units.group(1))

    boxes = {}
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for name in cells:
        match = re.search(r"- %s (\S+) .*?\+ (?:PLACED|FIRM|FIXED) \( (-?\d+) (-?\d+) \)" % re.escape(name),
                          components.group(1))
        if not match:
            fail(f"no placed component {name}")
        boxes[name] = (int(match.group(2)) / units, int(match.group(3)) / units)

    segments = {}
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    for statement in nets.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in wanted:
            continue
        lines = []
        layer = None
        last = None
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word == "(" and layer is None:
                index = words.index(")", index) + 1
                continue
            if word == "(":
                end = words.index(")", index)
                point = words[index + 1:end]
                if len(point) < 2:
                    fail(f"unparsed point in net {words[1]}")
                x = last[0] if point[0] == "*" else int(point[0]) / units
                y = last[1] if point[1] == "*" else int(point[1]) / units
                if last is not None and layer is not None:
                    lines.append((layer, last, (x, y)))
                last = (x, y)
                index = end + 1
                continue
            if word == "RECT":
                end = words.index(")", index)
                index = end + 1
                continue
            index += 1
        if not lines:
            fail(f"net {words[1]} has no wire")
        segments[words[1]] = lines
    missing = [name for name in wanted if name not in segments]
    if missing:
        fail(f"no routed net {' '.join(missing)}")
    return boxes, segments


def draw(picture, window, scale, point, colour, pixels):
    column = int((point[0] - window[0]) * scale)
    row = int(picture.height() - (point[1] - window[1]) * scale)
    for dx in range(-(pixels // 2), pixels - pixels // 2):
        for dy in range(-(pixels // 2), pixels - pixels // 2):
            if 0 <= column + dx < picture.width() and 0 <= row + dy < picture.height():
                picture.set_pixel(column + dx, row + dy, colour)


wanted = [name for name in open(nets).read().split() if name]
cells = spares.split()
window = [float(value) for value in window.split()]
if len(window) != 4 or not wanted or not cells:
    fail("no window, nets or spares given")
boxes, segments = read_def(def_file, wanted, cells)

picture = pya.PixelBuffer.read_png(picture)
scale = picture.width() / (window[2] - window[0])
step = 1.0 / scale
for number, name in enumerate(wanted):
    colour = NET_COLOURS[number % len(NET_COLOURS)]
    for layer, start, end in segments[name]:
        length = max(abs(end[0] - start[0]), abs(end[1] - start[1]))
        count = max(1, int(length / step))
        for index in range(count + 1):
            point = (start[0] + (end[0] - start[0]) * index / count, start[1] + (end[1] - start[1]) * index / count)
            draw(picture, window, scale, point, colour, LINE_PIXELS)
    print(f"mark_metal: {name} {len(segments[name])} segments, colour #{colour & 0xFFFFFF:06x}")

# A frame of 1.2 um round the lower left corner of each spare
for name, (x, y) in boxes.items():
    for index in range(int(1.2 * scale)):
        for point in ((x - 0.1 + index * step, y - 0.1), (x - 0.1 + index * step, y + 1.1),
                      (x - 0.1, y - 0.1 + index * step), (x + 1.1, y - 0.1 + index * step)):
            draw(picture, window, scale, point, FRAME_COLOUR, FRAME_PIXELS)
picture.write_png(output)
print(f"mark_metal: {len(wanted)} nets and {len(boxes)} spares marked in {output}")
