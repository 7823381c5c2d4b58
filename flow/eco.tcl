# ==============================================================================
# eco.tcl    Timing ECO on the routed database
# ==============================================================================

source flow/common.tcl
open_scenes 12_detail_route.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Sign-off's own extraction is used where make names its folder, each
# corner's file for both modes. Otherwise the routing stage's own extraction
# serves.
# The constraints follow, so that the port budgets count from the extracted
# tree.
set spef_slow $eco_spef_slow
set spef_fast $eco_spef_fast
if {$spef_slow ne "" && $spef_fast ne ""} {
    puts "ECO parasitics from sign-off: $spef_slow $spef_fast"
    foreach mode {func shift} {
        read_spef -corner slow_$mode $spef_slow
        read_spef -corner fast_$mode $spef_fast
    }
} else {
    puts "ECO parasitics from the routing stage"
    read_spef $layout_dir/12_detail_route.spef
}

set ::clock_tree_built 1
load_scene_timing
limit_clock_slew

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Each net's pins and their places, to find the wires that the repair spoils
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach term [$net getITerms] {
            lappend terms [list [[$term getInst] getName] [[$term getMTerm] getName] {*}[[$term getInst] getLocation]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

remove_fillers
set before [net_pins]

# Only what fails is repaired, so an ECO on a clean layout changes nothing.
global_route -start_incremental
repair_design
if {[worst_slack max] < 0} {
    repair_timing -setup -setup_margin 0
}
if {[worst_slack min] < $eco_hold_margin} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $dont_use_cells
}
detailed_placement -max_displacement $detail_displacement

# Nets whose pins changed or moved lose their wires, so that detailed routing
# connects them afresh.
set changed 0
dict for {name terms} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
        continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "ECO nets to route again: $changed"

global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/eco_route_drc.rpt -verbose 1
require_clean_route $report_dir/eco_route_drc.rpt
check_antennas -report_file $report_dir/eco_antenna.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# The database and the DEF are written before any later extraction, which
# would drop the router's patches.
save_stage 13_eco.odb
save_stage final.odb
write_def $layout_dir/final.def

# Taps and fill have no logic, so simulation and equivalence read the netlist
# without them.
write_verilog -remove_cells [concat $tap_cell $filler_cells] $layout_dir/final.v
