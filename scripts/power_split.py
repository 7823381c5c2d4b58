#!/usr/bin/env python3
# ==============================================================================
# power_split.py    Workload power of sign-off runs, side by side
# ==============================================================================

# Reads each run's instance powers and workload log, and adds each macro's
# stated power from the limits, as the sign-off does. Where the sign-off gave
# its own total, it is printed beside the sum, which must agree within 0.1%.

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
RETURNED = re.compile(r"^NOTE\s.*: (\d+) waves returned")
PERIOD = re.compile(r"^NOTE\s+test workload .* core period ([0-9.]+) ns ring period ([0-9.]+) ns")
WINDOW = re.compile(r"^SIGNOFF reset ([0-9.]+) ([0-9.]+)$")


def fail(message):
    print(f"power_split: FAIL {message}")
    sys.exit(1)


def kind_of(instance, cell):
    """What made a cell: synthesis, the clock tree or a layout repair"""
    name = instance.replace("\\", "")
    if re.match(r"^(SDF|DFF|ICG|DHL|DLL)", cell):
        return "registers and clock gates"
    if re.match(r"^clk", name):
        return "clock tree"
    if re.match(r"^_\d+_$", name) or "." in name:
        return "synthesized logic"
    if re.match(r"^(input|output)\d", name):
        return "port buffers"
    if re.match(r"^hold\d", name):
        return "hold repair"
    return "setup and slew repair"


def run_figures(folder, limits):
    """Power figures of one sign-off run folder, in mW"""
    try:
        stated = tomllib.load(open(limits, "rb"))["power"]["macro_mw"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{limits}: no [power] macro_mw: {error}")

    run = defaultdict(float)
    leakage = defaultdict(float)
    cells = defaultdict(int)
    slvt = defaultdict(lambda: [0, 0.0])
    macros = defaultdict(int)
    try:
        with open(os.path.join(folder, "power", "instances.tsv")) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                cell = row["cell"]
                if FILL.match(cell):
                    continue
                total = float(row["total_w"]) * 1e3
                leak = float(row["leakage_w"]) * 1e3
                run["cells_mw"] += total
                run["leakage_mw"] += leak
                if cell.startswith("fakeram"):
                    macros[cell] += 1
                    run["macro_mw"] += total
                    leakage["SRAM"] += leak
                    continue
                match = FLAVOR.search(cell)
                flavor = FLAVOR_NAMES[match.group(1)] if match else "other"
                leakage[flavor] += leak
                cells[flavor] += 1
                if re.match(r"^clk", row["instance"]) or cell.startswith("ICG"):
                    run["clock_mw"] += total
                if flavor == "SLVT":
                    kind = kind_of(row["instance"], cell)
                    slvt[kind][0] += 1
                    slvt[kind][1] += leak
    except (OSError, KeyError, ValueError) as error:
        fail(f"{folder}: cannot read power/instances.tsv: {error}")
    if not macros:
        fail(f"{folder}: no macro in power/instances.tsv")
    for macro, count in macros.items():
        if macro not in stated:
            fail(f"{limits}: no stated power for {macro}")
        run["macro_mw"] += count * float(stated[macro])
    run["power_mw"] = run["cells_mw"] + sum(count * float(stated[macro]) for macro, count in macros.items())

    waves = window = None
    try:
        for line in open(os.path.join(folder, "activity", "run.log")):
            line = line.strip()
            if RETURNED.match(line):
                waves = int(RETURNED.match(line).group(1))
            if PERIOD.match(line):
                run["core_ns"], run["ring_ns"] = map(float, PERIOD.match(line).groups())
            if WINDOW.match(line):
                window = float(WINDOW.match(line).group(2))
    except OSError as error:
        fail(f"{folder}: cannot read the workload log: {error}")
    if not waves or not window or not run["core_ns"]:
        fail(f"{folder}: the workload log gives no wave count, period or end")
    run["waves"] = waves
    run["workload_ns"] = window
    run["energy_nj"] = run["power_mw"] * window / 1000.0

    try:
        figures = json.load(open(os.path.join(folder, "report.json")))["figures"]
        run["signoff_mw"] = float(figures["power_mw"])
    except (OSError, ValueError, KeyError, TypeError):
        run["signoff_mw"] = None
    if run["signoff_mw"] is not None and abs(run["signoff_mw"] - run["power_mw"]) > 0.001 * run["signoff_mw"]:
        fail(f"{folder}: the sum {run['power_mw']:.3f} mW differs from the sign-off's {run['signoff_mw']:.3f} mW")
    return run, leakage, cells, slvt


def main():
    parser = argparse.ArgumentParser(description="Compare the workload power of sign-off runs.")
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER=LIMITS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--json", help="totals of each run, for the drop estimate")
    arguments = parser.parse_args()

    runs = []
    for entry in arguments.run:
        parts = entry.split("=")
        if len(parts) != 3:
            fail(f"--run {entry}: LABEL=FOLDER=LIMITS expected")
        runs.append((parts[0], *run_figures(parts[1], parts[2])))

    width = max(14, max(len(label) for label, *_ in runs) + 2)
    column = lambda values: "".join(f"{value:>{width}s}" for value in values)
    signoff = lambda run: "none" if run["signoff_mw"] is None else f"{run['signoff_mw']:.2f}"
    rows = [
        ("Core and ring clock (ns)", lambda r, *_: f"{r['core_ns']:.3f}/{r['ring_ns']:.3f}"),
        ("Total power (mW)", lambda r, *_: f"{r['power_mw']:.2f}"),
        ("  as the sign-off gave it", lambda r, *_: signoff(r)),
        ("SRAM estimate (mW)", lambda r, *_: f"{r['macro_mw']:.2f}"),
        ("Clock tree and gates (mW)", lambda r, *_: f"{r['clock_mw']:.2f}"),
        ("Leakage at TT (mW)", lambda r, *_: f"{r['leakage_mw']:.3f}"),
    ]
    for flavor in ("RVT", "LVT", "SLVT", "SRAM"):
        rows.append((f"  of it {flavor} (uW)", lambda r, leak, *_, f=flavor: f"{1000 * leak.get(f, 0.0):.1f}"))
    for flavor in ("RVT", "LVT", "SLVT"):
        rows.append((f"{flavor} cells", lambda r, leak, cells, *_, f=flavor: f"{cells.get(f, 0)}"))
    rows += [
        ("Workload (ns)", lambda r, *_: f"{r['workload_ns']:.1f}"),
        ("Workload energy (nJ)", lambda r, *_: f"{r['energy_nj']:.1f}"),
        ("Waves returned", lambda r, *_: f"{r['waves']}"),
        ("Energy per wave (pJ)", lambda r, *_: f"{1000.0 * r['energy_nj'] / r['waves']:.1f}"),
    ]
    lines = [f"{'Figure':28s}" + column([label for label, *_ in runs])]
    for name, value in rows:
        lines.append(f"{name:28s}" + column([value(*figures) for _, *figures in runs]))

    kinds = sorted({kind for *_, slvt in runs for kind in slvt}, key=lambda kind: -max(s.get(kind, (0, 0))[0] for *_, s in runs))
    lines += ["", "SLVT cells and their leakage at TT by what made them",
              f"{'Kind':28s}" + column([f"{label} cells" for label, *_ in runs] + [f"{label} uW" for label, *_ in runs])]
    for kind in kinds:
        counts = [str(slvt.get(kind, (0, 0.0))[0]) for *_, slvt in runs]
        power = [f"{1000.0 * slvt.get(kind, (0, 0.0))[1]:.1f}" for *_, slvt in runs]
        lines.append(f"{kind:28s}" + column(counts + power))
    text = "\n".join(lines) + "\n"
    open(arguments.out, "w").write(text)
    if arguments.json:
        totals = {label: {"power_mw": run["power_mw"], "signoff_mw": run["signoff_mw"]} for label, run, *_ in runs}
        json.dump(totals, open(arguments.json, "w"), indent=2)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
