# ==============================================================================
# compact_tie_high.tcl    A spare tie-high net wired, metal only
# ==============================================================================

# A scratch copy of the routed derivative, in which one input of a spare
# NAND2 moves from its cluster's tie-low net to the cluster's tie-high net by
# the metal-only procedure of release 1.5, so that the sign-off can count the
# cells that such a fix adds.

source flow/common.tcl

set tie_dir $::env(TIE_HIGH_DIR)
read_slow_libraries
read_db $layout_dir/final.odb
set block [ord::get_db_block]

proc base_cells {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set start_cells [base_cells]

# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------

# The first cluster, by name, whose tie-high net the base holds
set clusters [lsort [lmap net [$block getNets] {
    expr {[regexp {^(spare_r\d+_c\d+)_high$} [$net getName] -> name] ? $name : [continue]}
}]]
if {[llength $clusters] == 0} {
    error "tie_high: the base has no tie-high net"
}
set cluster [lindex $clusters 0]
set high [$block findNet ${cluster}_high]
set low  [$block findNet ${cluster}_low]
set gate [$block findInst ${cluster}_nand2]
if {$gate eq "NULL"} {
    error "tie_high: no ${cluster}_nand2"
}
set pin [$gate findITerm B]
if {[$pin getNet] ne $low} {
    error "tie_high: ${cluster}_nand2/B is not on ${cluster}_low"
}

# ------------------------------------------------------------------------------
# Rewire and route
# ------------------------------------------------------------------------------

foreach object [list $high $low $gate] {
    $object setDoNotTouch 0
}
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
global_route -start_incremental
$pin disconnect
$pin connect $high
foreach net [list $high $low] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $tie_dir/route_drc.rpt -verbose 1
require_clean_route $tie_dir/route_drc.rpt
foreach object [list $high $low $gate] {
    $object setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Base kept
# ------------------------------------------------------------------------------

if {[base_cells] ne $start_cells} {
    error "tie_high: a cell of the base changed"
}
puts "tie_high: ${cluster}_nand2/B moved from ${cluster}_low to ${cluster}_high, every cell kept"
write_def $tie_dir/final.def
