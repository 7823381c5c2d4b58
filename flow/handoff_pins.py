#!/usr/bin/env python3
# ==============================================================================
# handoff_pins.py    Pin order along each edge from the DEF
# ==============================================================================

import argparse
import re
import sys

EDGES = ("north", "east", "south", "west")
SHAPE = re.compile(r"\+ LAYER (\S+) .*?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


# ------------------------------------------------------------------------------
# DEF pins
# ------------------------------------------------------------------------------

# The pins stand ahead of the wiring, so reading stops at END PINS.
def read_pins(path):
    units = die = None
    pins = []
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                elif words[0] == "PINS":
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += " " + line.strip()
            if statement.endswith(";"):
                pins.append(statement.strip())
                statement = ""
    if units is None or die is None or len(die) != 4 or not inside:
        sys.exit(f"handoff_pins: {path} has no UNITS, rectangular DIEAREA or PINS")
    return units, die, pins


def pin_entry(text, units, die):
    name = text.split()[1]
    if re.search(r"\+ USE (POWER|GROUND)", text):
        return None
    shapes = SHAPE.findall(text)
    places = PLACE.findall(text)
    if len(shapes) != 1 or len(places) != 1 or places[0][2] != "N":
        sys.exit(f"handoff_pins: pin {name} is not one shape placed N")
    layer, x0, y0, x1, y1 = shapes[0]
    x = int(places[0][0]) + (int(x0) + int(x1)) / 2
    y = int(places[0][1]) + (int(y0) + int(y1)) / 2
    gaps = {"north": die[3] - y, "east": die[2] - x, "south": y - die[1], "west": x - die[0]}
    edge = min(gaps, key=gaps.get)
    along = x - die[0] if edge in ("north", "south") else y - die[1]
    return {"name": name, "edge": edge, "layer": layer, "along": along / units}


# ------------------------------------------------------------------------------
# Pin order file
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the pin order of the block from its DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, die, statements = read_pins(arguments.def_path)
    pins = [entry for entry in (pin_entry(text, units, die) for text in statements) if entry]
    rule = "# " + "=" * 78

    with open(arguments.out, "w") as out:
        print(rule, file=out)
        print("# sueca_dsr_pins.txt    Pin order along each edge", file=out)
        print(rule, file=out)
        print("", file=out)
        print("# Positions in um, north and south from the west corner, east and west from", file=out)
        print("# the south corner. Supply pins are the M7 straps of the LEF.", file=out)
        print(f"# Die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um", file=out)
        for edge in EDGES:
            row = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: (pin["along"], pin["name"]))
            print("", file=out)
            print(f"# {edge}, {len(row)} pins", file=out)
            print(f"# {'index':>5}  {'pin':<24} {'edge':<6} {'layer':<6} {'position_um':>11}", file=out)
            for index, pin in enumerate(row):
                print(f"  {index:>5}  {pin['name']:<24} {pin['edge']:<6} {pin['layer']:<6} {pin['along']:>11.3f}",
                      file=out)
    print(f"handoff_pins: {len(pins)} pins, " +
          ", ".join(f"{sum(pin['edge'] == edge for pin in pins)} {edge}" for edge in EDGES))


if __name__ == "__main__":
    main()
