# ==============================================================================
# placed_netlist.tcl    Netlist of the placed, stitched design
# ==============================================================================

source flow/common.tcl
open_stage 7_place_detail.odb

# Taps have no Liberty view, so equivalence could not read them.
write_verilog -remove_cells $tap_cell $layout_dir/placed.v
