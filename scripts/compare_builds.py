#!/usr/bin/env python3
# ==============================================================================
# compare_builds.py    Layout and sign-off figures of builds side by side
# ==============================================================================

import argparse
import json
import os
import re
import sys

RETURNED = re.compile(r"^NOTE\s.*: (\d+) waves returned")


def cannot(message):
    print(f"compare_builds: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        cannot(f"cannot read {path}: {error}")


def find(pattern, text, path, group=1):
    match = re.search(pattern, text, re.M)
    if not match:
        cannot(f"{path}: no line matches /{pattern}/")
    return match.group(group)


def figures(label, signoff, layout, own, bands):
    report = json.loads(read(os.path.join(signoff, "report.json")))
    values = report.get("figures") or cannot(f"{signoff}/report.json has no figures")

    def figure(name):
        if name not in values:
            cannot(f"{signoff}/report.json has no figure {name}")
        return float(values[name])

    row = {"label": label}
    row["die"] = f"{figure('die_width_um'):.3f} x {figure('die_height_um'):.3f}"
    row["die_area"] = f"{figure('die_area_um2'):,.1f}"
    row["core"] = f"{figure('core_width_um'):.3f} x {figure('core_height_um'):.3f}"
    row["core_area"] = f"{figure('core_area_um2'):,.1f}"

    logs = os.path.join(layout, "logs")
    spares = read(os.path.join(logs, "spares.log"))
    row["start"] = find(r"^Spares: .*utilization ([\d.]+)%", spares, "spares.log") + "%"
    summary = read(os.path.join(own, "summary.txt"))
    row["placed"] = find(r"^utilization\s+\S+\s+start ([\d.]+)%", summary, "summary.txt") + "%"
    row["routed"] = find(r"^utilization\s+\S+\s+start .*final ([\d.]+)%", summary, "summary.txt") + "%"
    band_text = read(bands)
    row["band"] = find(r"^density south_band .* ([\d.]+)%$", band_text, bands) + "%"
    row["crossbar"] = find(r"^density crossbar .* ([\d.]+)%$", band_text, bands) + "%"

    route = read(os.path.join(logs, "global_route.log"))
    row["overflow"] = find(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", route, "global_route.log")
    for layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
        row[layer] = f"{figure(f'wire_length_{layer}_um'):,.0f}"
    row["wire"] = f"{figure('wire_length_um'):,.0f}"

    row["setup"] = f"{1000 * figure('setup_slack_func_SS_ns'):+.1f}"
    row["hold_ff"] = f"{1000 * figure('hold_slack_func_FF_ns'):+.1f}"
    row["hold_ss"] = f"{1000 * figure('hold_slack_func_SS_ns'):+.1f}"

    text = read(os.path.join(layout, "final.def"))
    block = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS", text, re.M | re.S)
    if not block:
        cannot(f"{layout}/final.def has no COMPONENTS")
    cells = re.findall(r"^\s*- (\S+) (\S+)", block.group(1), re.M)
    row["hold_cells"] = str(sum(1 for name, master in cells if master.startswith("HB") and not name.startswith("spare_")))
    row["spares"] = str(sum(1 for name, _ in cells if name.startswith("spare_")))
    row["cells"] = f"{int(figure('placed_cells')):,}"
    tree = read(os.path.join(layout, "reports", "clock_tree.rpt"))
    row["tree"] = find(r"Total number of Buffers Inserted: (\d+)", tree, "clock_tree.rpt")

    row["clock_mw"] = f"{figure('clock_power_mw'):.2f}"
    row["power_mw"] = f"{figure('power_mw'):.2f}"
    waves = None
    for line in read(os.path.join(signoff, "activity", "run.log")).splitlines():
        match = RETURNED.match(line.strip())
        if match:
            waves = int(match.group(1))
    if not waves:
        cannot(f"{signoff}/activity/run.log gives no wave count")
    row["energy"] = f"{figure('power_mw') * figure('workload_ns') / waves:.1f}"
    for rail in ("VDD", "VSS"):
        log = read(os.path.join(signoff, "ir", f"{rail}.log"))
        row[rail] = find(r"Percentage drop\s*:\s*([\d.]+) %", log, f"ir/{rail}.log") + "%"
    slvt = re.search(r"^slvt-share\s+\S+\s+SLVT share ([\d.]+)%", summary, re.M)
    row["slvt"] = (slvt.group(1) + "%") if slvt else cannot(f"{own}/summary.txt has no SLVT share")
    return row


ROWS = [
    ("die", "Die (um)"), ("die_area", "Die area (um2)"), ("core", "Core (um)"), ("core_area", "Core area (um2)"),
    ("start", "Starting utilization"), ("placed", "Placed utilization"), ("routed", "Routed utilization"),
    ("band", "South band density, placed"), ("crossbar", "Crossbar region density, placed"),
    ("overflow", "Global route overflow"), ("M2", "Wire on M2 (um)"), ("M3", "Wire on M3 (um)"),
    ("M4", "Wire on M4 (um)"), ("M5", "Wire on M5 (um)"), ("M6", "Wire on M6 (um)"), ("M7", "Wire on M7 (um)"),
    ("wire", "Wire in all (um)"), ("setup", "Setup at SS, func (ps)"), ("hold_ff", "Hold at FF (ps)"),
    ("hold_ss", "Hold at SS (ps)"), ("hold_cells", "HB delay cells, spares out"), ("tree", "Clock tree buffers"),
    ("clock_mw", "Clock power (mW)"), ("power_mw", "Workload power (mW)"), ("energy", "Energy per wave (pJ)"),
    ("VDD", "Static drop, VDD"), ("VSS", "Static drop, VSS"), ("slvt", "SLVT share"),
    ("cells", "Placed cells"), ("spares", "Spare cells"),
]


def main():
    parser = argparse.ArgumentParser(description="Tabulate the figures of several builds.")
    parser.add_argument("--run", action="append", required=True,
                        help="LABEL=SIGNOFF_FOLDER=LAYOUT_FOLDER=OWN_FOLDER=BANDS_REPORT")
    arguments = parser.parse_args()

    runs = []
    for entry in arguments.run:
        parts = entry.split("=")
        if len(parts) != 5:
            cannot(f"--run {entry} does not hold five fields")
        runs.append(figures(*parts))
    width = max(len(title) for _, title in ROWS)
    columns = [max(len(run["label"]), max(len(run[key]) for key, _ in ROWS)) for run in runs]
    rule = "  ".join(["=" * width] + ["=" * column for column in columns])
    print(rule)
    print("  ".join([f"{'Figure':<{width}}"] + [f"{run['label']:<{column}}" for run, column in zip(runs, columns)]))
    print(rule)
    for key, title in ROWS:
        print("  ".join([f"{title:<{width}}"] + [f"{run[key]:<{column}}" for run, column in zip(runs, columns)]))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
