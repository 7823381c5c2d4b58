# ==============================================================================
# global_route.tcl    Global routing and repair on its wires
# ==============================================================================

source flow/common.tcl
open_scenes 10_tree_repair.odb
set ::clock_tree_built 1
load_scene_timing
limit_clock_slew

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# The delay cells fall under the bar on weak cells, but give more hold delay
# for their area than buffers do.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $dont_use_cells
detailed_placement -max_displacement $detail_displacement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
set summary_file $report_dir/global_route_summary.rpt
report_scenes $summary_file
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $summary_file

save_stage 11_global_route.odb
