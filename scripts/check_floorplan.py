#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py    Floorplan and scan targets of a placed design
# ==============================================================================

import argparse
import fnmatch
import os
import re
import sys


class CheckError(Exception):
    pass


class Unknown:
    def __init__(self, text):
        self.text = text


# ------------------------------------------------------------------------------
# Settings (the plain Tcl subset of the layout settings)
# ------------------------------------------------------------------------------

def tcl_split_list(text):
    words = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return words
        if text[position] == "{":
            depth = 0
            start = position + 1
            while position < len(text):
                if text[position] == "\\":
                    position += 2
                    continue
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if depth != 0:
                raise CheckError("unbalanced braces in list: " + text[:60])
            words.append(text[start:position])
            position += 1
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            words.append(text[start:position])


class TclReader:
    def __init__(self, path):
        self.path = path
        self.values = {}

    def read(self):
        try:
            with open(self.path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read settings {self.path}: {error}")
        self.position = 0
        self.line = 1
        while True:
            words = self.command(top=True)
            if words is None:
                break
            if words:
                self.run(words, top=True)
        return self.values

    def fail(self, message):
        raise CheckError(f"{self.path}:{self.line}: {message}")

    def peek(self):
        return self.text[self.position] if self.position < len(self.text) else ""

    def advance(self):
        character = self.text[self.position]
        self.position += 1
        if character == "\n":
            self.line += 1
        return character

    def command(self, top=False, closing=""):
        words = []
        while True:
            character = self.peek()
            if character == "":
                if closing:
                    self.fail("unterminated command substitution")
                return words if words else None
            if character == "\\" and self.text[self.position:self.position + 2] == "\\\n":
                self.advance()
                self.advance()
                continue
            if character in " \t\r":
                self.advance()
                continue
            if character in "\n;":
                self.advance()
                if words:
                    return words
                continue
            if closing and character == closing:
                return words
            if character == "#" and not words:
                while self.peek() not in ("", "\n"):
                    self.advance()
                continue
            words.append(self.word(closing))

    def word(self, closing):
        character = self.peek()
        if character == "{":
            return self.braced()
        if character == '"':
            self.advance()
            return self.substituted('"')
        return self.substituted(closing, bare=True)

    def braced(self):
        depth = 0
        start = self.position + 1
        while True:
            character = self.peek()
            if character == "":
                self.fail("unbalanced braces")
            if character == "\\":
                self.advance()
                self.advance()
                continue
            self.advance()
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    return self.text[start:self.position - 1]

    def substituted(self, end, bare=False):
        parts = []
        while True:
            character = self.peek()
            if character == "":
                if not bare:
                    self.fail("unterminated quotes")
                break
            if bare and (character.isspace() or character == ";" or (end and character == end)):
                break
            if not bare and character == end:
                self.advance()
                break
            if character == "\\":
                self.advance()
                escaped = self.advance()
                parts.append({"n": "\n", "t": "\t", "\n": " "}.get(escaped, escaped))
            elif character == "$":
                self.advance()
                parts.append(self.variable())
            elif character == "[":
                self.advance()
                words = self.command(closing="]")
                self.advance()
                parts.append(self.run(words))
            else:
                parts.append(self.advance())
        if any(isinstance(part, Unknown) for part in parts):
            return Unknown("".join(part.text if isinstance(part, Unknown) else part for part in parts))
        return "".join(parts)

    def variable(self):
        match = re.match(r"::env\(([A-Za-z_0-9]+)\)|\{([^}]*)\}|(?:::)?([A-Za-z_0-9]+)",
                         self.text[self.position:])
        if not match:
            self.fail("unparsed variable reference")
        for _ in range(len(match.group(0))):
            self.advance()
        if match.group(1):
            value = os.environ.get(match.group(1))
            if value is None:
                self.fail(f"environment variable {match.group(1)} is not set")
            return value
        name = match.group(2) or match.group(3)
        if name not in self.values:
            self.fail(f"variable {name} is used before it is set")
        return self.values[name]

    def run(self, words, top=False):
        if any(isinstance(word, Unknown) for word in words[1:]) and words[0] in ("list", "concat"):
            return Unknown(" ".join(str(word) for word in words))
        name = words[0]
        if name == "set" and len(words) == 3:
            self.values[words[1]] = words[2]
            return words[2]
        if name == "list":
            return " ".join("{" + word + "}" if (not word or re.search(r"\s", word)) else word
                            for word in words[1:])
        if name == "concat":
            return " ".join(word.strip() for word in words[1:])
        if top and name == "source" and len(words) == 2:
            reader = TclReader(words[1])
            reader.values = self.values
            reader.read()
            return ""
        # Conditions and loops are skipped, so a setting made in one counts as missing.
        if top and name in ("if", "foreach"):
            return ""
        if top:
            self.fail(f"unparsed command '{name}'")
        return Unknown("[" + " ".join(str(word) for word in words) + "]")


class Settings:
    def __init__(self, paths):
        self.path = " ".join(paths)
        self.values = {}
        for path in paths:
            reader = TclReader(path)
            reader.values = self.values
            reader.read()

    def text(self, name):
        if name not in self.values:
            raise CheckError(f"{self.path}: setting {name} is missing")
        value = self.values[name]
        if isinstance(value, Unknown):
            raise CheckError(f"{self.path}: setting {name} cannot be read here ({value.text})")
        return value

    def number(self, name):
        try:
            return float(self.text(name))
        except ValueError:
            raise CheckError(f"{self.path}: setting {name} is no number")

    def words(self, name):
        return tcl_split_list(self.text(name))


# ------------------------------------------------------------------------------
# LEF sizes
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        macro = None
        with handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    sizes[macro] = {"size": None, "class": None}
                elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                    sizes[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["CLASS"] and len(words) >= 2 and sizes[macro]["class"] is None:
                    sizes[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

DEF_SKIPPED = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "PROPERTYDEFINITIONS",
               "TRACKS", "GCELLGRID", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES",
               "SPECIALNETS", "HISTORY", "FILLS", "STYLES", "SCANCHAINS"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES",
                "SPECIALNETS", "FILLS", "STYLES", "SCANCHAINS", "COMPONENTS", "PINS", "NETS"}


def def_statements(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    statement = []
    text = re.sub(r"(^|\s)#[^\n]*", r"\1", text)
    tokens = iter(re.findall(r'"[^"]*"|\S+', text))
    for token in tokens:
        if token == "END" and not statement:
            yield ["END", next(tokens, "")]
        elif token == ";":
            yield statement
            statement = []
        elif token.endswith(";") and len(token) > 1 and not token.startswith('"'):
            statement.append(token[:-1])
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise CheckError(f"{path}: the last statement has no ';'")


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.read()

    def fail(self, message):
        raise CheckError(f"{self.path}: {message}")

    def read(self):
        section = None
        for words in def_statements(self.path):
            if not words:
                continue
            head = words[0]
            if section:
                if head == "END" and words[1:2] == [section]:
                    section = None
                elif head != "-":
                    if section in ("COMPONENTS", "PINS", "NETS"):
                        self.fail(f"unparsed statement in {section}: {' '.join(words[:6])}")
                elif section == "COMPONENTS":
                    self.component(words)
                elif section == "PINS":
                    self.pin(words)
                elif section == "NETS":
                    self.net(words)
                elif section == "SPECIALNETS":
                    for index, word in enumerate(words[:-1]):
                        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 1 < len(words):
                            self.special_layers.add(words[index + 1])
                continue
            if head in DEF_SECTIONS:
                section = head
            elif head == "UNITS":
                self.dbu = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                if len(numbers) != 4:
                    self.fail("only a rectangular die is understood")
                self.die = tuple(numbers)
            elif head == "ROW":
                self.rows.append(words)
            elif head == "END" and words[1:2] == ["DESIGN"]:
                break
            elif head not in DEF_SKIPPED:
                self.fail(f"unparsed statement: {' '.join(words[:6])}")
        if self.dbu is None or self.die is None:
            self.fail("no UNITS or DIEAREA")
        if not self.components:
            self.fail("no components")

    def component(self, words):
        if len(words) < 3:
            self.fail(f"unparsed component: {' '.join(words)}")
        entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        index = 3
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words):
                keyword = words[index + 1]
                if keyword in ("PLACED", "FIXED", "COVER"):
                    if words[index + 2] != "(" or words[index + 5] != ")":
                        self.fail(f"unparsed placement of {words[1]}")
                    entry.update(status=keyword, x=float(words[index + 3]), y=float(words[index + 4]),
                                 orient=words[index + 6])
                    index += 7
                    continue
                if keyword == "UNPLACED":
                    entry["status"] = keyword
            index += 1
        self.components[words[1]] = entry

    def pin(self, words):
        entry = {"net": None, "use": "SIGNAL", "ports": []}
        port = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                keyword = words[index + 1]
                if keyword == "NET":
                    entry["net"] = words[index + 2]
                elif keyword == "USE":
                    entry["use"] = words[index + 2]
                elif keyword == "PORT":
                    port = {"layers": [], "at": None}
                    entry["ports"].append(port)
                elif keyword == "LAYER":
                    if port is None:
                        port = {"layers": [], "at": None}
                        entry["ports"].append(port)
                    port["layers"].append(words[index + 2])
                elif keyword in ("PLACED", "FIXED", "COVER"):
                    if port is None or words[index + 2] != "(":
                        self.fail(f"unparsed placement of pin {words[1]}")
                    port["at"] = (float(words[index + 3]), float(words[index + 4]))
            index += 1
        self.pins[words[1]] = entry

    def net(self, words):
        members = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    self.fail(f"unparsed connection in net {words[1]}")
                members.append((words[index + 1], words[index + 2]))
                index += 4
            else:
                self.fail(f"unparsed word '{words[index]}' in net {words[1]}")
        self.nets[words[1]] = members


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

ORIENT_TO_DEF = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                 "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


class Checker:
    def __init__(self, design, settings, chains_path):
        self.design = design
        self.settings = settings
        self.chains_path = chains_path
        self.failures = []
        self.notes = []
        lefs = [settings.text("tech_lef")] + settings.words("cell_lefs") + settings.words("macro_lefs")
        self.sizes = read_lef_sizes(lefs)
        self.dbu = design.dbu

    def fail(self, message):
        self.failures.append(message)

    def box(self, name):
        component = self.design.components[name]
        if component["status"] not in ("PLACED", "FIXED", "COVER"):
            self.fail(f"{name} is not placed")
            return None
        master = self.sizes.get(component["master"])
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF size for {component['master']}")
        width, height = master["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x = component["x"] / self.dbu
        y = component["y"] / self.dbu
        return (x, y, x + width, y + height)

    def is_macro(self, name):
        master = self.sizes.get(self.design.components[name]["master"])
        return master is not None and (master["class"] or "").startswith("BLOCK")

    def is_tap(self, name):
        master = self.sizes.get(self.design.components[name]["master"])
        return master is not None and (master["class"] or "") in ("CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST")

    def core(self):
        margin = self.settings.number("core_margin")
        x0, y0, x1, y1 = (value / self.dbu for value in self.design.die)
        return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)

    # Utilization ----------------------------------------------------------------

    def utilization(self):
        target = self.settings.number("target_utilization")
        x0, y0, x1, y1 = self.core()
        core_area = (x1 - x0) * (y1 - y0)
        area = 0.0
        for name in self.design.components:
            if self.is_tap(name):
                continue
            master = self.sizes.get(self.design.components[name]["master"])
            if master is None or master["size"] is None:
                raise CheckError(f"no LEF size for {self.design.components[name]['master']}")
            area += master["size"][0] * master["size"][1]
        share = area / core_area
        self.notes.append(f"utilization {100 * share:.1f}% (cells and macros {area:.0f} um2, "
                          f"core {x1 - x0:.2f} x {y1 - y0:.2f} um)")
        if abs(share - target) > 0.02:
            self.fail(f"utilization {100 * share:.1f}% is outside {100 * target:.0f}% +- 2")
        rows = round((y1 - y0) / self.settings.number("row_height"))
        sites = round((x1 - x0) / self.settings.number("site_width"))
        wanted_rows = int(self.settings.number("frozen_core_rows"))
        wanted_sites = int(self.settings.number("frozen_core_sites"))
        if (rows, sites) != (wanted_rows, wanted_sites):
            self.fail(f"core is {rows} rows x {sites} sites, settings give {wanted_rows} x {wanted_sites}")
        aspect = (x1 - x0) / (y1 - y0)
        wanted = self.settings.number("core_aspect")
        if abs(aspect - wanted) > 0.02 * wanted:
            self.fail(f"core aspect {aspect:.3f} is not {wanted} (width over height)")

    # Macros ---------------------------------------------------------------------

    def macros(self):
        rows = self.settings.words("macro_places")
        if len(rows) % 6:
            raise CheckError("macro_places does not hold rows of six values")
        margin = self.settings.number("core_margin")
        snap_x = self.settings.number("macro_snap_x")
        snap_y = self.settings.number("macro_snap_y")
        placed = {}
        for start in range(0, len(rows), 6):
            label, master, pattern, x, y, orient = rows[start:start + 6]
            found = [name for name, entry in self.design.components.items()
                     if entry["master"] == master and re.search(pattern, name)]
            if len(found) != 1:
                self.fail(f"macro {label}: {len(found)} instances of {master} match /{pattern}/")
                continue
            name = found[0]
            placed[name] = label
            entry = self.design.components[name]
            want_x = round((margin + float(x)) / snap_x) * snap_x
            want_y = round((margin + float(y)) / snap_y) * snap_y
            have_x = entry["x"] / self.dbu
            have_y = entry["y"] / self.dbu
            if abs(have_x - want_x) > 0.0015 or abs(have_y - want_y) > 0.0015:
                self.fail(f"macro {label} ({name}) is at {have_x:.3f} {have_y:.3f}, "
                          f"settings give {want_x:.3f} {want_y:.3f}")
            if entry["orient"] != ORIENT_TO_DEF.get(orient):
                self.fail(f"macro {label} ({name}) is {entry['orient']}, settings give {orient}")
            if entry["status"] != "FIXED":
                self.fail(f"macro {label} ({name}) is {entry['status']}, not FIXED")
        for name in self.design.components:
            if self.is_macro(name) and name not in placed:
                self.fail(f"macro {name} is not in the settings")
        return placed

    # Keep-outs ------------------------------------------------------------------

    def keepouts(self):
        halo = self.settings.number("macro_halo")
        zones = []
        for name in self.design.components:
            if self.is_macro(name):
                box = self.box(name)
                if box:
                    zones.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
        inside = []
        for name in self.design.components:
            if self.is_macro(name):
                continue
            box = self.box(name)
            if box is None:
                continue
            for macro, zone in zones:
                if box[0] < zone[2] - 1e-4 and box[2] > zone[0] + 1e-4 and \
                        box[1] < zone[3] - 1e-4 and box[3] > zone[1] + 1e-4:
                    inside.append(f"{name} in the halo of {macro}")
        if inside:
            self.fail(f"{len(inside)} cells inside macro halos, first {inside[0]}")

    # Pins -----------------------------------------------------------------------

    def side(self, point):
        x0, y0, x1, y1 = self.design.die
        x, y = point
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distances, key=distances.get)

    def pins(self):
        wanted = {}
        for side, setting in (("north", "pins_north"), ("south", "pins_south"), ("east", "pins_east")):
            for pattern in self.settings.words(setting):
                wanted[pattern] = side
        wanted[self.settings.text("clock_pin_north")] = "north"
        wanted[self.settings.text("scan_in_port") + "*"] = "east"
        wanted[self.settings.text("scan_out_port") + "*"] = "east"
        if "pins_west" in self.settings.values and self.settings.words("pins_west"):
            self.fail("settings put pins on the west edge")

        supply_layer = self.settings.text("supply_pin_layer")
        signal_count = 0
        for name, pin in self.design.pins.items():
            if not pin["ports"] or any(port["at"] is None for port in pin["ports"]):
                self.fail(f"pin {name} is not placed")
                continue
            layers = {layer for port in pin["ports"] for layer in port["layers"]}
            if pin["use"] in ("POWER", "GROUND"):
                if layers != {supply_layer}:
                    self.fail(f"supply pin {name} is on {' '.join(sorted(layers))}, not {supply_layer}")
                continue
            signal_count += 1
            for layer in layers:
                number = layer_number(layer)
                if number is None or number > 7:
                    self.fail(f"pin {name} is on {layer}, above M7")
            side = self.side(pin["ports"][0]["at"])
            if side == "west":
                self.fail(f"pin {name} is on the west edge")
                continue
            for pattern, wanted_side in wanted.items():
                if fnmatch.fnmatchcase(name, pattern):
                    if side != wanted_side:
                        self.fail(f"pin {name} is on the {side} edge, settings give {wanted_side}")
                    break
        supplies = [name for name, pin in self.design.pins.items() if pin["use"] in ("POWER", "GROUND")]
        if not supplies:
            self.fail("the design has no supply pins")

        clock = self.design.pins.get(self.settings.text("clock_pin_north"))
        if clock and clock["ports"] and clock["ports"][0]["at"]:
            x0, _, x1, _ = self.design.die
            offset = abs(clock["ports"][0]["at"][0] - (x0 + x1) / 2) / (x1 - x0)
            if offset > 0.05:
                self.fail(f"{self.settings.text('clock_pin_north')} is {100 * offset:.0f}% of the width "
                          f"from the north centre")
        self.notes.append(f"{signal_count} signal pins, supply pins {' '.join(sorted(supplies))}")

    # Layers ---------------------------------------------------------------------

    def layers(self):
        for name, value in self.settings.values.items():
            if isinstance(value, Unknown):
                continue
            for layer in re.findall(r"\bM(\d+)\b", value):
                if int(layer) > 7:
                    self.fail(f"setting {name} names M{layer}, above M7")
        if self.settings.text("supply_pin_layer") != "M7":
            self.fail("supply pins are not on M7")
        for layer in self.design.special_layers:
            number = layer_number(layer)
            if number is not None and number > 7:
                self.fail(f"supply wiring on {layer}, above M7")
        strap = self.settings.number("strap_m7_pitch")
        gpu = self.settings.number("gpu_m8_pitch")
        if abs(strap - gpu) > 1e-6:
            self.fail(f"M7 strap pitch {strap} does not match the GPU M8 pitch {gpu}")

    # Scan chains ----------------------------------------------------------------

    def chains(self):
        try:
            handle = open(self.chains_path)
        except OSError as error:
            raise CheckError(f"cannot read chains {self.chains_path}: {error}")
        chains = []
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "chain" and len(words) == 5:
                    chains.append({"index": int(words[1]), "length": int(words[2]),
                                   "input": words[3], "output": words[4], "flops": []})
                elif len(words) == 3 and chains:
                    chains[-1]["flops"].append(words[0])
                else:
                    raise CheckError(f"{self.chains_path}:{number}: unparsed line")

        count = int(self.settings.number("scan_chain_count"))
        if len(chains) != count:
            self.fail(f"{len(chains)} scan chains, settings give {count}")
        if not chains:
            return
        lengths = [len(chain["flops"]) for chain in chains]
        for chain in chains:
            if chain["length"] != len(chain["flops"]):
                self.fail(f"chain {chain['index']} lists {len(chain['flops'])} flops, header says {chain['length']}")
        spread = (max(lengths) - min(lengths)) / max(lengths)
        self.notes.append(f"scan chains {' '.join(str(length) for length in lengths)}")
        if spread > 0.05:
            self.fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%, over 5%")

        by_pin = {}
        for net, members in self.design.nets.items():
            for member in members:
                by_pin[member] = net
        sync_patterns = self.settings.words("scan_sync_patterns")
        seen = set()
        for chain in chains:
            index = chain["index"]
            for port in (chain["input"], chain["output"]):
                pin = self.design.pins.get(port)
                if pin is None:
                    self.fail(f"chain {index}: port {port} is not in the design")
                elif pin["ports"] and pin["ports"][0]["at"] and self.side(pin["ports"][0]["at"]) != "east":
                    self.fail(f"chain {index}: port {port} is not on the east edge")
            flops = chain["flops"]
            missing = [flop for flop in flops if flop not in self.design.components]
            if missing:
                self.fail(f"chain {index}: {len(missing)} flops are not in the design, first {missing[0]}")
                continue
            twice = seen.intersection(flops)
            if twice:
                self.fail(f"chain {index}: {len(twice)} flops are in another chain too")
            seen.update(flops)
            for end in (flops[0], flops[-1]):
                if any(fnmatch.fnmatchcase(end, pattern) for pattern in sync_patterns):
                    self.fail(f"chain {index} ends on the synchronizer stage {end}")
            previous = ("PIN", chain["input"])
            for flop in flops:
                if not self.joined(by_pin, previous, (flop, "SI")):
                    self.fail(f"chain {index}: {flop} SI is not driven by {previous[0]} {previous[1]}")
                    break
                previous = (flop, "QN")
            else:
                if not self.joined(by_pin, previous, ("PIN", chain["output"])):
                    self.fail(f"chain {index}: {chain['output']} is not driven by the last flop")

    # Repairs may put buffers or inverter pairs on a chain net, so the load is
    # traced back through them to its source.
    def joined(self, by_pin, source, load):
        net = by_pin.get(load)
        target = by_pin.get(source)
        for _ in range(64):
            if net is None or target is None:
                return False
            if net == target:
                return True
            drivers = [inst for inst, pin in self.design.nets[net]
                       if pin == "Y" and inst in self.design.components
                       and re.match(r"(BUF|INV|HB)", self.design.components[inst]["master"])]
            if len(drivers) != 1:
                return False
            net = by_pin.get((drivers[0], "A"))
        return False

    def run(self):
        self.utilization()
        self.macros()
        self.keepouts()
        self.pins()
        self.layers()
        self.chains()


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="read in order, later ones winning")
    parser.add_argument("--chains", required=True)
    arguments = parser.parse_args()

    try:
        settings = Settings(arguments.settings)
        design = Design(arguments.def_path)
        checker = Checker(design, settings, arguments.chains)
        checker.run()
    except CheckError as error:
        print(f"check_floorplan: cannot run: {error}", file=sys.stderr)
        return 2

    for note in checker.notes:
        print(f"check_floorplan: {note}")
    for failure in checker.failures:
        print(f"check_floorplan: FAIL {failure}")
    if checker.failures:
        print(f"check_floorplan: {len(checker.failures)} failures")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
