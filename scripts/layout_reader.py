# ==============================================================================
# layout_reader.py    Streaming reader of the final DEF and LEF
# ==============================================================================

import re

from check_floorplan import CheckError, read_lef_sizes

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
SHAPE = re.compile(r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \S+)*"
                   r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


# ------------------------------------------------------------------------------
# Statements
# ------------------------------------------------------------------------------

# The routed DEF holds several million lines of signal wiring, so statements
# are read one at a time and the NETS section ends the reading.
def statements(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    words = []
    ending = False
    with handle:
        for line in handle:
            for word in line.split():
                if ending:
                    yield ["END", word]
                    ending = False
                elif word == "END" and not words:
                    ending = True
                elif word == ";":
                    yield words
                    words = []
                elif word.endswith(";"):
                    words.append(word[:-1])
                    yield words
                    words = []
                else:
                    words.append(word)
    if words:
        raise CheckError(f"{path}: the last statement has no ';'")


class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.special = []
        self.special_nets = set()
        self.read()

    def fail(self, message):
        raise CheckError(f"{self.path}: {message}")

    def read(self):
        section = None
        declared = {}
        complete = False
        for words in statements(self.path):
            if not words:
                continue
            head = words[0]
            if section:
                if head == "END" and words[1:2] == [section]:
                    section = None
                elif head != "-":
                    self.fail(f"unparsed statement in {section}: {' '.join(words[:6])}")
                elif section == "COMPONENTS":
                    self.component(words)
                elif section == "PINS":
                    self.pin(words)
                elif section == "SPECIALNETS":
                    self.special_net(words)
                continue
            if head in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES",
                        "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS"):
                section = head
                declared[head] = int(words[1]) if words[1:2] and words[1].isdigit() else None
            elif head == "UNITS":
                self.dbu = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    self.fail("only a rectangular die is understood")
                self.die = tuple(numbers)
            elif head in ("NETS", "SCANCHAINS") or words[:2] == ["END", "DESIGN"]:
                complete = True
                break
            elif head not in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "ROW",
                              "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"):
                self.fail(f"unparsed statement: {' '.join(words[:6])}")
        if not complete:
            self.fail("the file ends before its NETS section")
        if self.dbu is None or self.die is None:
            self.fail("no UNITS or DIEAREA")

        # Counts
        for name, found in (("COMPONENTS", len(self.components)), ("PINS", len(self.pins)),
                            ("SPECIALNETS", len(self.special_nets))):
            if declared.get(name) != found:
                self.fail(f"{name} declares {declared.get(name)} and holds {found}")

    def um(self, value):
        return value / self.dbu

    # Components -----------------------------------------------------------------

    def component(self, words):
        entry = {"master": words[2] if len(words) > 2 else None, "status": None, "at": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                match = POINT.fullmatch(" ".join(words[index + 1:index + 5]))
                if not match or "*" in match.groups():
                    self.fail(f"unparsed placement of {words[1]}")
                entry["status"] = word
                entry["at"] = (int(match.group(1)), int(match.group(2)))
        if entry["master"] is None:
            self.fail(f"unparsed component {' '.join(words)}")
        self.components[words[1]] = entry

    # Pins -----------------------------------------------------------------------

    def pin(self, words):
        entry = {"net": None, "use": "SIGNAL", "shapes": [], "at": None, "orient": None}
        text = " ".join(words)
        for keyword in ("NET", "USE"):
            match = re.search(rf"\+ {keyword} (\S+)", text)
            if match:
                entry[keyword.lower()] = match.group(1)
        for layer, x0, y0, x1, y1 in SHAPE.findall(text):
            entry["shapes"].append((layer, int(x0), int(y0), int(x1), int(y1)))
        placed = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if len(placed) > 1:
            self.fail(f"pin {words[1]} has more than one port, which is not read here")
        if placed:
            x, y, orient = placed[0]
            entry["at"] = (int(x), int(y))
            entry["orient"] = orient
        self.pins[words[1]] = entry

    # Special wiring -------------------------------------------------------------

    # Each wire is kept as (net, layer, width, shape, points, via). A via has
    # one point and a name, a path two or more points.
    def special_net(self, words):
        net = words[1]
        self.special_nets.add(net)
        index = 2
        while index < len(words) and words[index] not in ("+", "NEW"):
            index += 1
        while index < len(words):
            if words[index:index + 2] in (["+", "ROUTED"], ["+", "FIXED"], ["+", "COVER"]):
                index = self.wire(net, words, index + 2)
            elif words[index] == "NEW":
                index = self.wire(net, words, index + 1)
            elif words[index:index + 2] in (["+", "RECT"], ["+", "POLYGON"], ["+", "VIA"]):
                self.fail(f"special net {net}: {words[index + 1]} shapes are not read here")
            elif words[index] == "+" and index + 1 < len(words):
                index += 3 if words[index + 1] in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
                                                   "ESTCAP", "VOLTAGE", "FIXEDBUMP", "PROPERTY") else 2
            else:
                self.fail(f"special net {net}: unparsed word '{words[index]}'")

    def wire(self, net, words, index):
        if index + 1 >= len(words):
            self.fail(f"special net {net}: a wire has no layer or width")
        layer = words[index]
        try:
            width = int(words[index + 1])
        except (ValueError, IndexError):
            self.fail(f"special net {net}: unparsed wire on {layer}")
        index += 2
        shape = None
        while words[index:index + 2] in (["+", "SHAPE"], ["+", "MASK"], ["+", "STYLE"]):
            if words[index + 1] == "SHAPE":
                shape = " ".join(words[index + 2:index + 3])
            index += 3
        points = []
        via = None
        while index < len(words):
            if words[index] == "(":
                end = words.index(")", index) if ")" in words[index:index + 5] else index
                match = POINT.fullmatch(" ".join(words[index:end + 1]))
                if not match:
                    self.fail(f"special net {net}: unparsed point on {layer}")
                x = points[-1][0] if match.group(1) == "*" else int(match.group(1))
                y = points[-1][1] if match.group(2) == "*" else int(match.group(2))
                points.append((x, y))
                index = end + 1
            elif words[index] in ("NEW", "+"):
                break
            elif points and via is None:
                via = words[index]
                index += 1
            else:
                self.fail(f"special net {net}: unparsed word '{words[index]}' on {layer}")
        if not points:
            self.fail(f"special net {net}: a wire on {layer} has no points")
        self.special.append((net, layer, width, shape, points, via))
        return index


# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------

# Fill, decap and tap cells are the LEF classes CORE SPACER and CORE WELLTAP
# (FILLER*, DECAP*, TAPCELL*), with end caps where a kit has them. They carry
# no logic and are left out of counts.
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def cell_classes(lef_paths):
    sizes = read_lef_sizes(lef_paths)
    return {name: entry for name, entry in sizes.items() if entry["class"]}


def is_physical(entry):
    return any(entry["class"].startswith(kind) for kind in PHYSICAL_CLASSES)
