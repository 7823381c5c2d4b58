#!/usr/bin/env python3
# ==============================================================================
# check_supply_grid.py    M7 supply straps, pins and drop sources
# ==============================================================================

import argparse
import sys
import tomllib

from check_floorplan import CheckError, Settings
from layout_reader import Layout

NETS = ("VDD", "VSS")


# The sign-off takes [power] sources from its configuration and the files
# that it includes, which add up.
def configured_sources(path, sources=None):
    sources = {} if sources is None else sources
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read configuration {path}: {error}")
    includes = data.get("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        configured_sources(included, sources)
    for net, points in data.get("power", {}).get("sources", {}).items():
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str) or \
                    not all(isinstance(value, (int, float)) for value in point[1:]):
                raise CheckError(f"{path}: unparsed source {point} of {net}")
        sources.setdefault(net, []).extend(points)
    return sources


def main():
    parser = argparse.ArgumentParser(description="Check the M7 straps, supply pins and drop sources.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="layout settings, read in order")
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args()

    try:
        settings = Settings(arguments.settings)
        layer = settings.text("supply_pin_layer")
        width = settings.number("strap_m7_width")
        pitch = settings.number("strap_m7_pitch")
        gpu_pitch = settings.number("gpu_m8_pitch")
        gpu_offsets = {"VDD": settings.number("gpu_m8_vdd_offset"),
                       "VSS": settings.number("gpu_m8_vss_offset")}
        margin = settings.number("core_margin")
        layout = Layout(arguments.def_path)
        sources = configured_sources(arguments.config)
        if sorted(sources) != sorted(NETS):
            raise CheckError(f"{arguments.config} gives [power] sources for "
                             f"{' '.join(sorted(sources)) or 'no net'}, not {' and '.join(NETS)}")
    except CheckError as error:
        print(f"check_supply_grid: cannot run: {error}", file=sys.stderr)
        return 2

    failures = []
    grain = 1.5 / layout.dbu
    x0, y0, x1, y1 = (layout.um(value) for value in layout.die)
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)

    # Straps
    straps = []
    for net, wire_layer, wire_width, shape, points, via in layout.special:
        if wire_layer != layer or via:
            continue
        (ax, ay), (bx, by) = points[0], points[-1]
        if net not in NETS or shape != "STRIPE" or len(points) != 2 or ax != bx or \
                abs(layout.um(wire_width) - width) > grain:
            failures.append(f"{net} has a {layer} wire that is no vertical strap of {width} um "
                            f"at {layout.um(ax):.3f} {layout.um(ay):.3f}")
            continue
        straps.append((layout.um(ax), net, layout.um(min(ay, by)), layout.um(max(ay, by))))
    straps.sort()
    for net in NETS:
        if sum(1 for strap in straps if strap[1] == net) < 2:
            failures.append(f"fewer than two {layer} straps of {net}")
    print(f"check_supply_grid: {len(straps)} {layer} straps, "
          f"{' '.join(f'{net} {sum(1 for strap in straps if strap[1] == net)}' for net in NETS)}")

    for left, right in zip(straps, straps[1:]):
        if left[1] == right[1]:
            failures.append(f"{layer} straps at {left[0]:.3f} and {right[0]:.3f} are both {left[1]}")
        elif abs(right[0] - left[0] - pitch / 2) > grain:
            failures.append(f"{layer} straps at {left[0]:.3f} and {right[0]:.3f} are "
                            f"{right[0] - left[0]:.3f} um apart, not {pitch / 2:g}")
    for x, net, bottom, top in straps:
        if bottom > core[1] + grain or top < core[3] - grain:
            failures.append(f"{net} strap at {x:.3f} spans {bottom:.3f} to {top:.3f}, short of the core")
    if straps and (straps[0][0] - core[0] > pitch or core[2] - straps[-1][0] > pitch):
        failures.append(f"the {layer} straps leave more than {pitch:g} um of the core uncovered")

    # Supply pins
    pin_shapes = set()
    for name, pin in layout.pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        if pin["orient"] != "N":
            failures.append(f"supply pin {name} is placed {pin['orient']}, which is not read here")
            continue
        for shape_layer, ax, ay, bx, by in pin["shapes"]:
            centre = layout.um(pin["at"][0] + (ax + bx) / 2)
            if shape_layer != layer:
                failures.append(f"supply pin {name} has a shape on {shape_layer}")
            elif abs(layout.um(bx - ax) - width) > grain:
                failures.append(f"supply pin {name} at {centre:.3f} is {layout.um(bx - ax):.3f} um wide")
            else:
                pin_shapes.add((round(centre, 3), pin["net"]))
    strap_places = {(round(strap[0], 3), strap[1]) for strap in straps}
    for x, net in sorted(strap_places - pin_shapes):
        failures.append(f"{net} strap at {x:.3f} is no supply pin")
    for x, net in sorted(pin_shapes - strap_places):
        failures.append(f"{net} supply pin at {x:.3f} lies on no strap of its net")

    # Drop sources
    for net in NETS:
        expected = 0
        for x, strap_net, bottom, top in straps:
            if strap_net != net:
                continue
            y = gpu_offsets[net]
            while y <= y1:
                expected += bottom - grain <= y <= top + grain
                y += gpu_pitch
        stray = []
        off_rows = []
        for source_layer, x, y in sources[net]:
            on_strap = any(strap[1] == net and abs(strap[0] - x) <= width / 2 + grain
                           and strap[2] - grain <= y <= strap[3] + grain for strap in straps)
            rows = (y - gpu_offsets[net]) / gpu_pitch
            if source_layer != layer or not on_strap:
                stray.append(f"{source_layer} {x:.3f} {y:.3f}")
            elif abs(rows - round(rows)) * gpu_pitch > grain:
                off_rows.append(f"{x:.3f} {y:.3f}")
        placed = len(sources[net]) - len(stray) - len(off_rows)
        print(f"check_supply_grid: {net} {placed} sources on {expected} crossings of GPU M8 and {layer}")
        if stray:
            failures.append(f"{len(stray)} {net} sources are on no {layer} strap of {net}, "
                            f"first {stray[0]}")
        if off_rows:
            failures.append(f"{len(off_rows)} {net} sources are off the GPU M8 straps of {net}, "
                            f"first {off_rows[0]}")
        if len(sources[net]) != expected:
            failures.append(f"{net} has {len(sources[net])} sources for {expected} crossings")

    for failure in failures:
        print(f"check_supply_grid: FAIL {failure}")
    if failures:
        return 1
    count = sum(len(sources[net]) for net in NETS)
    print(f"check_supply_grid: PASS {len(straps)} {layer} straps alternating at {pitch / 2:g} um, "
          f"each net at {pitch:g} um, {count} sources on straps of their net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
