#!/usr/bin/env python3
# ==============================================================================
# check_scan_chains.py    Scan chain lengths and ports of the final layout
# ==============================================================================

import argparse
import re
import sys

from check_floorplan import CheckError, Settings
from layout_reader import Layout

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
SPARE = "spare_"
SPARE_TIED_PINS = ("CLK", "D", "SI", "SE")
TIE_LOW = re.compile(r"^TIELO")
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\((.*?)\);",
                      re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_chains(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read chains {path}: {error}")
    chains = []
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 5 and words[1].isdigit() and words[2].isdigit():
                chains.append({"index": int(words[1]), "length": int(words[2]),
                               "input": words[3], "output": words[4], "flops": []})
            elif len(words) == 3 and chains:
                chains[-1]["flops"].append(words[0])
            else:
                raise CheckError(f"{path}:{number}: unparsed line")
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


# Pins of the spare flops, and the nets that a tie-low cell drives, from the
# final netlist
def read_spares(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    spares = {}
    tie_low_nets = set()
    instances = 0
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        instances += 1
        name = name.strip()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        if TIE_LOW.match(master):
            tie_low_nets.update(net for net in pins.values() if net)
        if name.startswith(SPARE) and FLOP.match(master):
            spares[name] = pins
    if instances == 0:
        raise CheckError(f"{path}: no cell instances")
    return spares, tie_low_nets


def east(layout, pin):
    x0, y0, x1, y1 = layout.die
    x, y = pin["at"]
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get) == "east"


def main():
    parser = argparse.ArgumentParser(description="Check the scan chains of the final layout.")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="layout settings, read in order")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spread-pct", type=float, required=True)
    arguments = parser.parse_args()

    try:
        settings = Settings(arguments.settings)
        count = int(settings.number("scan_chain_count"))
        chains = read_chains(arguments.chains)
        layout = Layout(arguments.def_path)
        spare_pins, tie_low_nets = read_spares(arguments.netlist)
    except CheckError as error:
        print(f"check_scan_chains: cannot run: {error}", file=sys.stderr)
        return 2

    failures = []

    # Lengths
    lengths = [len(chain["flops"]) for chain in chains]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    print(f"check_scan_chains: lengths {' '.join(str(length) for length in lengths)}")
    if len(chains) != count:
        failures.append(f"{len(chains)} chains, settings give {count}")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            failures.append(f"chain {chain['index']} lists {len(chain['flops'])} flops, "
                            f"its header says {chain['length']}")
    if spread > arguments.spread_pct:
        failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {spread:.1f}%, "
                        f"over {arguments.spread_pct:g}%")

    # Flops of the final layout
    chained = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in chained:
                failures.append(f"{flop} is in chain {chained[flop]} and chain {chain['index']}")
            chained[flop] = chain["index"]
    flops = {name for name, component in layout.components.items() if FLOP.match(component["master"])}
    spares = {name for name in flops if name.startswith(SPARE)}
    missing = sorted(set(chained) - flops)
    if missing:
        failures.append(f"{len(missing)} chained flops are no flops of the final layout, first {missing[0]}")
    unchained = sorted(flops - spares - set(chained))
    if unchained:
        failures.append(f"{len(unchained)} flops of the final layout are in no chain, first {unchained[0]}")
    print(f"check_scan_chains: {len(flops)} flops in the final layout, {len(chained)} in chains, "
          f"{len(spares)} spare flops")

    # Spare flops stay out of the chains, with every pin tied low.
    chained_spares = sorted(spares & set(chained))
    if chained_spares:
        failures.append(f"{len(chained_spares)} spare flops are in a chain, first {chained_spares[0]}")
    if set(spare_pins) != spares:
        failures.append(f"the netlist holds {len(spare_pins)} spare flops and the layout {len(spares)}")
    untied = []
    for name in sorted(spare_pins):
        for pin in SPARE_TIED_PINS:
            net = spare_pins[name].get(pin)
            if net not in tie_low_nets:
                untied.append(f"{name}/{pin} on {net or 'no net'}")
    if untied:
        failures.append(f"{len(untied)} spare flop pins are on no tie-low net, first {untied[0]}")

    # Ports
    for chain in chains:
        for port in (chain["input"], chain["output"]):
            pin = layout.pins.get(port)
            if pin is None or pin["at"] is None:
                failures.append(f"chain {chain['index']}: port {port} is not placed in the final layout")
            elif not east(layout, pin):
                failures.append(f"chain {chain['index']}: port {port} is not on the east edge")

    for failure in failures:
        print(f"check_scan_chains: FAIL {failure}")
    if failures:
        return 1
    print(f"check_scan_chains: PASS {len(chains)} chains of {min(lengths)} to {max(lengths)} flops "
          f"({spread:.1f}%), ports east, {len(spares)} spare flops tied low and unchained")
    return 0


if __name__ == "__main__":
    sys.exit(main())
