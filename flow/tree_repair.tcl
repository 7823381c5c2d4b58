# ==============================================================================
# tree_repair.tcl    Repair at both corners behind the tree
# ==============================================================================

source flow/common.tcl
open_scenes 9_scan_order.odb

# Port budgets count from the mean clock arrival once the tree stands, so the
# constraints are read again with the tree marked as built.
set ::clock_tree_built 1
load_scene_timing
limit_clock_slew

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# The delay cells fall under the bar on weak cells, but give more hold delay
# for their area than buffers do.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $tree_hold_margin
set_dont_use $dont_use_cells

detailed_placement -max_displacement $detail_displacement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set summary_file $report_dir/tree_repair_summary.rpt
report_scenes $summary_file
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $summary_file

save_stage 10_tree_repair.odb
