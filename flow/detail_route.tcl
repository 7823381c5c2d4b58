# ==============================================================================
# detail_route.tcl    Detailed routing, antennas and fill
# ==============================================================================

source flow/common.tcl
open_scenes 11_global_route.odb
set ::clock_tree_built 1
load_scene_timing

set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/route_drc.rpt -verbose 1
require_clean_route $report_dir/route_drc.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The technology LEF of the kit has no antenna rules, so the check can only
# come out clean. It runs to show that.
check_antennas -report_file $report_dir/antenna.rpt

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 12_detail_route.odb

# Extraction drops the router's patches from the database in memory, so it
# comes after the database is written.
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/12_detail_route.spef
