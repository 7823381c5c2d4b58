# ==============================================================================
# metal_eco.tcl    Spare gates wired in and routed, metal only
# ==============================================================================

source flow/common.tcl
source flow/metal_settings.tcl
source $layout_dir/metal_plan.tcl

read_slow_libraries
read_db $metal_start_db

set block [ord::get_db_block]

# Every cell of the base, fill included, with its master and place
proc base_cells {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}
set start_cells [base_cells]

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "metal: no net $name"
    }
    return $net
}

proc spare {role} {
    set inst [$::block findInst [dict get $::metal_spares $role]]
    if {$inst eq "NULL"} {
        error "metal: no spare [dict get $::metal_spares $role]"
    }
    return $inst
}

proc rewire {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "metal: no pin $pin on [$inst getName]"
    }
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect $net
}

# ------------------------------------------------------------------------------
# Spares freed
# ------------------------------------------------------------------------------

# The base marks its spares and their tie-low nets do-not-touch. Only the
# spares that this change uses and their cluster's net are freed, and they
# are marked again once routed.
set low [find_net ${metal_cluster}_low]
foreach role [dict keys $metal_spares] {
    [spare $role] setDoNotTouch 0
}
$low setDoNotTouch 0

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Qualified comparison
# ------------------------------------------------------------------------------

# The cut net is the comparison joined with the register's write and reset.
# Its loads move to cut AND (override OR COUNT_EN), built as an AOI22 of the
# inverted override with the inverted COUNT_EN and of the inverted cut net,
# which takes both pins of the second pair.
set cut       [find_net $metal_cut]
set loads     {}
foreach term [$cut getITerms] {
    if {[$term isInputSignal]} {
        lappend loads $term
    }
}

set inverted  [odb::dbNet_create $block metal_compare_inverted]
set qualified [odb::dbNet_create $block metal_compare_qualified]
foreach net [list $inverted $qualified] {
    $net setSigType SIGNAL
}

foreach term $loads {
    $term disconnect
    $term connect $qualified
}

set inverter [spare inverted]
rewire $inverter A $cut
rewire $inverter Y $inverted

set gate [spare gate]
rewire $gate A1 [find_net $metal_override_inverted]
rewire $gate A2 [find_net $metal_qualifier_inverted]
rewire $gate B1 $inverted
rewire $gate B2 $inverted
rewire $gate Y  $qualified

puts "metal: [llength $loads] loads of $metal_cut moved to [$qualified getName]"

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again. The others
# keep theirs, and no cell is placed, so every cell stays where it is.
set touched [list $metal_cut $metal_override_inverted $metal_qualifier_inverted [$low getName] \
    [$inverted getName] [$qualified getName]]
set channel [open $layout_dir/touched_nets.txt w]
foreach name $touched {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $channel $name
}
close $channel

global_route -end_incremental -congestion_report_file $report_dir/congestion_metal.rpt
save_stage 1_wired.odb

lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/metal_route_drc.rpt -verbose 1
require_clean_route $report_dir/metal_route_drc.rpt
check_antennas -report_file $report_dir/metal_antenna.rpt

foreach role [dict keys $metal_spares] {
    [spare $role] setDoNotTouch 1
}
$low setDoNotTouch 1

# ------------------------------------------------------------------------------
# Base kept
# ------------------------------------------------------------------------------

set changed {}
dict for {name cell} [base_cells] {
    if {![dict exists $start_cells $name]} {
        lappend changed "$name added"
    } elseif {[dict get $start_cells $name] ne $cell} {
        lappend changed "$name $cell, was [dict get $start_cells $name]"
    }
}
if {[dict size [base_cells]] != [dict size $start_cells]} {
    lappend changed "[expr {[dict size $start_cells] - [dict size [base_cells]]}] cells removed"
}
if {[llength $changed] > 0} {
    error "metal: [llength $changed] cells of the base changed: [lrange $changed 0 4]"
}
puts "metal: every one of [dict size $start_cells] cells of the base kept its master and place"

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

save_stage final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $layout_dir/final.v
