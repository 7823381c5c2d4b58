#!/usr/bin/env bash
# ==============================================================================
# gds_layers_selftest.sh    Faulty and metal-only cases of the GDS layer check
# ==============================================================================

set -u

klayout=${KLAYOUT:-klayout}
python=${PYTHON_EXE:-python3}
base=${GDS_SELFTEST_BASE:-build/spare/layout/final.gds}
case_dir=${GDS_SELFTEST_DIR:-build/gds_layers/selftest}
limit=${GDS_CHECK_SECONDS:-900}
wrong=0
right=0

mkdir -p "$case_dir"
site_width=$(echo 'source flow/settings.tcl; puts $site_width' | tclsh)
if [ -z "$site_width" ]; then
    echo "gds-layers-selftest: no site_width in flow/settings.tcl"
    exit 1
fi

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# One standard cell of the top cell moves right by one site, and a second copy
# gets a rectangle on M4 where the base has no M4.
"$python" - "$base" "$case_dir" "$site_width" > "$case_dir/cases.log" 2>&1 <<'EOF'
import sys

import klayout.db as db

base, case_dir, site_width = sys.argv[1:4]
layout = db.Layout()
layout.read(base)
top = layout.top_cell()
dbu = layout.dbu
active = layout.find_layer(11, 0)
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False

# Moved cell
site = db.Trans(db.Vector(round(float(site_width) / dbu), 0))
candidates = []
for instance in top.each_inst():
    name = instance.property(1)
    cell = instance.cell
    if name and not cell.name.startswith(("FILLER", "TAPCELL")) and not cell.bbox_per_layer(active).empty():
        candidates.append((name, instance))
name, instance = min(candidates, key=lambda candidate: candidate[0])
instance.transform(site)
layout.write(f"{case_dir}/moved.gds", save_options)
instance.transform(site.inverted())
with open(f"{case_dir}/moved_instance.txt", "w") as handle:
    handle.write(f"{name}\n")
print(f"moved {name} ({instance.cell.name}) by {site.disp.x} dbu")

# Metal-only change
metal4 = layout.find_layer(40, 0)
centre = top.bbox().center()
for step in range(200):
    box = db.Box(centre.x + step * 4000, centre.y, centre.x + step * 4000 + 4000, centre.y + 288)
    covered = db.Region(top.begin_shapes_rec_touching(metal4, box))
    if (db.Region(box) - covered).area() == box.area():
        break
else:
    sys.exit("no free place for the M4 rectangle")
top.shapes(metal4).insert(box)
layout.write(f"{case_dir}/metal.gds", save_options)
print(f"M4 rectangle at {box.to_dtype(dbu)} um")
EOF
if [ $? -ne 0 ]; then
    tail -n 20 "$case_dir/cases.log"
    echo "gds-layers-selftest: the cases could not be made"
    exit 1
fi
moved=$(cat "$case_dir/moved_instance.txt")

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

check() {
    local name=$1 after=$2
    timeout "$limit" "$klayout" -zz -r scripts/gds_layers_changed.py \
        -rd before="$base" -rd after="$after" -rd report="$case_dir/$name.rpt" > "$case_dir/$name.log" 2>&1
}

judge() {
    local name=$1 verdict=$2
    if [ -n "$verdict" ]; then
        tail -n 20 "$case_dir/$name.log"
        echo "gds-layers-selftest: $name $verdict"
        wrong=$((wrong + 1))
    else
        echo "gds-layers-selftest: $name as expected"
        right=$((right + 1))
    fi
}

# Failing cases
check moved "$case_dir/moved.gds"
status=$?
verdict=""
if [ "$status" -eq 0 ]; then
    verdict="was accepted"
elif ! grep -F "gds_layers_changed: FAIL instance $moved (" "$case_dir/moved.log" | grep -q ") moved from"; then
    verdict="failed without naming $moved as moved"
else
    masks=$(tail -n 1 "$case_dir/moved.rpt" 2>/dev/null)
    case "$masks" in
        "masks: none") verdict="listed no changed layer" ;;
        "masks: "*)    ;;
        *)             verdict="ended its report with '$masks', not a masks line" ;;
    esac
fi
judge moved "$verdict"

rm -f "$case_dir/missing.gds"
check unreadable "$case_dir/missing.gds"
status=$?
verdict=""
if [ "$status" -eq 0 ]; then
    verdict="was accepted"
elif ! grep -Fq "gds_layers_changed: FAIL cannot read $case_dir/missing.gds" "$case_dir/unreadable.log"; then
    verdict="failed for another reason"
fi
judge unreadable "$verdict"

# Passing case
check metal "$case_dir/metal.gds"
status=$?
verdict=""
if [ "$status" -ne 0 ]; then
    verdict="was refused"
else
    masks=$(tail -n 1 "$case_dir/metal.rpt" 2>/dev/null)
    [ "$masks" = "masks: M4" ] || verdict="ended its report with '$masks', not 'masks: M4'"
fi
judge metal "$verdict"

# The copies take about 120 MB each.
if [ "$wrong" -eq 0 ]; then
    rm -f "$case_dir/moved.gds" "$case_dir/metal.gds"
fi
echo "gds-layers-selftest: $right as expected, $wrong wrong"
[ "$wrong" -eq 0 ]
