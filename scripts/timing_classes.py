#!/usr/bin/env python3
# ==============================================================================
# timing_classes.py    Setup endpoints by path class
# ==============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

# Classes in order, first match wins. Each is (name, rule on start, end and
# the start's cell).
MACRO = re.compile(r"^fakeram")
CLASSES = [
    ("port paths", lambda s, e, c: "/" not in s and "." not in s or "/" not in e and "." not in e),
    ("SRAM read", lambda s, e, c: MACRO.match(c or "") is not None),
    ("header-to-payload address", lambda s, e, c: s.startswith("u_header_path") and re.match(r"u_bank\d", e)),
    ("SRAM address and setup", lambda s, e, c: re.match(r"u_(bank|rb)\w*\.u_macro/", e) is not None),
    ("clock gating", lambda s, e, c: re.search(r"/(ENA|SE)$", e) is not None),
    ("plane evaluator carry-save tree", lambda s, e, c: e.startswith("g_eval")),
    ("crossbar wires", lambda s, e, c: e.startswith("u_crossbar")),
    ("ring node counters", lambda s, e, c: e.startswith("u_ring")),
    ("intake and lane decode", lambda s, e, c: re.match(r"u_(intake|lane_decode|beat_pipe)", e)),
    ("other", lambda s, e, c: True),
]
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"timing_classes: FAIL {message}")
    sys.exit(1)


def launch_latencies(path):
    """Launch clock latency of each failing endpoint from the expanded report"""
    latencies = {}
    for block in open(path).read().split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        if not end:
            fail(f"{path}: a path without an endpoint")
        clock = re.search(r"^\s+\S+\s+(-?[0-9.]+) [v^] " + re.escape(start) + r"/CLK ", block, re.M)
        latencies[end.group(1)] = float(clock.group(1)) if clock else 0.0
    if not latencies:
        fail(f"{path}: no path")
    return latencies


def parts(check):
    """Cell delay by flavour and wire delay in ps along the data path"""
    cells = defaultdict(float)
    wire = 0.0
    points = check["source_path"]
    for previous, point in zip(points, points[1:]):
        delay = (point["arrival"] - previous["arrival"]) * 1e12
        if point.get("instance") and point.get("instance") == previous.get("instance"):
            match = FLAVOR.search(point.get("cell", ""))
            flavor = FLAVOR_NAMES[match.group(1)] if match else ("SRAM" if MACRO.match(point.get("cell", "")) else "other")
            cells[flavor] += delay
        else:
            wire += delay
    target = check.get("target_clock_path") or []
    capture = target[-1]["arrival"] * 1e12 if target else 0.0
    return dict(cells), wire, capture


def main():
    parser = argparse.ArgumentParser(description="Sort failing setup endpoints into path classes.")
    parser.add_argument("--json", required=True, help="report_checks -format json of the failing endpoints")
    parser.add_argument("--report", required=True, help="the same paths with expanded clocks")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--label", default="")
    parser.add_argument("--slack-max", type=float, default=0.0, help="bound in ps that the paths were listed under")
    arguments = parser.parse_args()

    try:
        checks = json.load(open(arguments.json))["checks"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {arguments.json}: {error}")

    launches = launch_latencies(arguments.report)
    classes = defaultdict(list)
    for check in checks:
        try:
            start, end, slack = check["startpoint"], check["endpoint"], check["slack"] * 1e12
            start_cell = check["source_path"][0].get("cell", "")
        except (KeyError, IndexError, TypeError) as error:
            fail(f"unparsed path: {error}")
        name = next(name for name, rule in CLASSES if rule(start, end, start_cell))
        classes[name].append((slack, check))

    flavors = ["SLVT", "LVT", "RVT", "SRAM"]
    negative = [s for c in classes.values() for s, _ in c if s < 0]
    lines = [f"Setup endpoints under {arguments.slack_max:g} ps{(' of ' + arguments.label) if arguments.label else ''}: "
             f"{len(checks)}, {len(negative)} failing, TNS {sum(negative):.1f} ps", ""]
    header = (f"{'Class':34s} {'Count':>5s} {'WNS':>7s} {'TNS':>8s}   worst path: "
              + " ".join(f"{f:>6s}" for f in flavors) + f" {'net':>6s} {'skew':>6s}  start -> end")
    lines.append(header)
    for name, _ in CLASSES:
        entries = sorted(classes.get(name, []), key=lambda item: item[0])
        if not entries:
            lines.append(f"{name:34s} {0:5d} {'-':>7s} {'-':>8s}")
            continue
        worst = entries[0][1]
        cells, wire, capture = parts(worst)
        end_instance = worst["endpoint"].rsplit("/", 1)[0]
        launch = launches.get(worst["endpoint"], launches.get(end_instance, capture))
        cell_text = " ".join(f"{cells.get(key, 0.0):6.0f}" for key in flavors)
        skew = "-" if worst["startpoint"] not in launches.values() and "/" not in worst["startpoint"] \
            and "." not in worst["startpoint"] else f"{launch - capture:.0f}"
        lines.append(f"{name:34s} {len(entries):5d} {entries[0][0]:7.1f} {sum(min(s, 0.0) for s, _ in entries):8.1f}   "
                     f"{' ' * 12}{cell_text} {wire:6.0f} {skew:>6s}  {worst['startpoint']} -> {worst['endpoint']}")
    lines.append("")
    lines.append("Worst path of each class: cell delay by threshold voltage and wire delay in ps along the data path, "
                 "skew = launch minus capture clock latency in ps (positive costs setup), none for a port, whose budget counts from the mean arrival. Net delay is pin to pin; "
                 "the load of a wire shows in its driver's cell delay.")
    text = "\n".join(lines) + "\n"
    open(arguments.out, "w").write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
