# ==============================================================================
# place_global.tcl    Global placement
# ==============================================================================

source flow/common.tcl
open_stage 4_power_grid.odb
load_timing

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# ------------------------------------------------------------------------------
# Crossbar density limit
# ------------------------------------------------------------------------------

lassign $crossbar_region x0 y0 x1 y1
set crossbar [create_blockage -max_density $crossbar_max_density -region [list \
    [expr {$core_margin + $x0}] [expr {$core_margin + $y0}] \
    [expr {$core_margin + $x1}] [expr {$core_margin + $y1}]]]

# A build whose south band must stay as sparse as release 1.0's caps it too.
set band_limits {}
if {[info exists band_max_density] && $band_max_density > 0} {
    lassign $south_band_region x0 y0 x1 y1
    lappend band_limits [create_blockage -max_density $band_max_density -region [list \
        [expr {$core_margin + $x0}] [expr {$core_margin + $y0}] \
        [expr {$core_margin + $x1}] [expr {$core_margin + $y1}]]]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

if {$place_timing_driven} {
    global_placement -density $place_density -timing_driven
} else {
    global_placement -density $place_density
}

# The legalizer reads a density limit as a hard blockage, with the taps
# beneath it out of rows, so the limit serves global placement only.
odb::dbBlockage_destroy $crossbar
foreach limit $band_limits {
    odb::dbBlockage_destroy $limit
}

save_stage 5_place_global.odb
