#!/usr/bin/env python3
# ==============================================================================
# check_slvt_share.py    SLVT share of the final netlist
# ==============================================================================

import argparse
import collections
import re
import sys

from check_floorplan import CheckError, Settings
from layout_reader import cell_classes, is_physical

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DECLARATIONS = ("input", "output", "inout", "wire", "assign")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def count_masters(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    masters = collections.Counter()
    modules = 0
    inside = False
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if inside:
                inside = not line.rstrip().endswith(";")
                continue
            head = words[0]
            if head == "module":
                modules += 1
                if modules > 1:
                    raise CheckError(f"{path}:{number}: a second module, the netlist must be flat")
            elif head == "endmodule":
                continue
            elif head in DECLARATIONS:
                pass
            elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", head) and len(words) > 1:
                masters[head] += 1
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:60]}")
            inside = not line.rstrip().endswith(";")
    if modules == 0 or not masters:
        raise CheckError(f"{path}: no module with cells")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of a netlist to its limit.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="layout settings, read in order")
    parser.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()

    try:
        settings = Settings(arguments.settings)
        classes = cell_classes(settings.words("cell_lefs") + settings.words("macro_lefs"))
        masters = count_masters(arguments.netlist)

        flavours = collections.Counter()
        macros = 0
        physical = 0
        for master, count in masters.items():
            entry = classes.get(master)
            if entry is None:
                raise CheckError(f"cell {master} is in no LEF of the settings")
            if entry["class"].startswith("BLOCK"):
                macros += count
                continue
            if is_physical(entry):
                physical += count
                continue
            match = FLAVOUR.search(master)
            if not match:
                raise CheckError(f"cell {master} has no flavour suffix")
            flavours[match.group(1)] += count
    except CheckError as error:
        print(f"check_slvt_share: cannot run: {error}", file=sys.stderr)
        return 2

    # Share
    total = sum(flavours.values())
    share = 100.0 * flavours["SL"] / total
    print(f"check_slvt_share: {total} standard cells (R {flavours['R']}, L {flavours['L']}, "
          f"SL {flavours['SL']}), {macros} macros")
    print(f"check_slvt_share: {physical} fill, decap and tap cells (CORE SPACER, CORE WELLTAP) "
          f"are not counted")
    if share > arguments.limit_pct:
        print(f"check_slvt_share: FAIL SLVT share {share:.1f}% is over {arguments.limit_pct:g}%")
        return 1
    print(f"check_slvt_share: PASS SLVT share {share:.1f}%, limit {arguments.limit_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
