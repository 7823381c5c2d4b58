# ==============================================================================
# place_detail.tcl    Repair and legal placement
# ==============================================================================

source flow/common.tcl
open_stage 6_scan_stitch.odb
load_timing

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Stitching left scan_en with a load on every flop, so slew and fanout are
# repaired before the cells are legalized.
estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement -max_displacement $detail_displacement
check_placement -verbose

save_stage 7_place_detail.odb
write_def $layout_dir/placed.def
