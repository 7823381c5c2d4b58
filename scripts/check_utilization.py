#!/usr/bin/env python3
# ==============================================================================
# check_utilization.py    Starting and final utilization of the core
# ==============================================================================

import argparse
import sys

from check_floorplan import CheckError, Settings
from layout_reader import Layout, cell_classes, is_physical


# Cells and macros over the core, as the floorplan sizes it. Fill, decap and
# tap cells are left out.
def utilization(layout, classes, margin):
    x0, y0, x1, y1 = (layout.um(value) for value in layout.die)
    core = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    area = 0.0
    cells = 0
    for name, component in layout.components.items():
        entry = classes.get(component["master"])
        if entry is None or entry["size"] is None:
            raise CheckError(f"{layout.path}: no LEF size for {component['master']} ({name})")
        if is_physical(entry):
            continue
        area += entry["size"][0] * entry["size"][1]
        cells += 1
    return area / core, area, core, cells


def main():
    parser = argparse.ArgumentParser(description="Judge the starting utilization and report the final one.")
    parser.add_argument("--start", required=True, help="placed DEF, before the clock tree")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--settings", nargs="+", required=True, help="layout settings, read in order")
    parser.add_argument("--tolerance-pct", type=float, required=True)
    arguments = parser.parse_args()

    try:
        settings = Settings(arguments.settings)
        classes = cell_classes(settings.words("cell_lefs") + settings.words("macro_lefs"))
        margin = settings.number("core_margin")
        target = 100.0 * settings.number("target_utilization")
        start = Layout(arguments.start)
        final = Layout(arguments.final)
        start_share, start_area, core, start_cells = utilization(start, classes, margin)
        final_share, final_area, _, final_cells = utilization(final, classes, margin)
    except CheckError as error:
        print(f"check_utilization: cannot run: {error}", file=sys.stderr)
        return 2

    # Figures
    print(f"check_utilization: core {core:.0f} um2")
    print(f"check_utilization: start {100 * start_share:.1f}% ({start_cells} cells and macros, "
          f"{start_area:.0f} um2)")
    print(f"check_utilization: final {100 * final_share:.1f}% ({final_cells} cells and macros, "
          f"{final_area:.0f} um2), {100 * (final_share - start_share):+.1f} points")

    # The outline is fixed, so the die must not move between the two.
    failures = []
    if abs(100 * start_share - target) > arguments.tolerance_pct:
        failures.append(f"starting utilization {100 * start_share:.1f}% is outside "
                        f"{target:g}% +- {arguments.tolerance_pct:g}")
    if [start.um(value) for value in start.die] != [final.um(value) for value in final.die]:
        failures.append("the final die differs from the placed one")
    for failure in failures:
        print(f"check_utilization: FAIL {failure}")
    if failures:
        return 1
    print(f"check_utilization: PASS start {100 * start_share:.1f}% (target {target:g}% "
          f"+- {arguments.tolerance_pct:g}), final {100 * final_share:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
