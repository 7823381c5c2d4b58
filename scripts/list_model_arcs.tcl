# ==============================================================================
# list_model_arcs.tcl    Ports and timing arcs of a block's timing model
# ==============================================================================

# The model is read into the timer on its own, and every port and every
# timing arc set of its cell is written to a table: "port NAME DIRECTION" and
# "arc FROM TO ROLE".

set model_file $::env(MODEL_LIB)
set cell_name  $::env(MODEL_CELL)
set table_file $::env(MODEL_ARCS)

read_liberty $model_file
set library [get_name [lindex [get_libs *] end]]
set cell [get_lib_cells $library/$cell_name]
if {$cell eq ""} {
    error "$model_file has no cell $cell_name"
}

set out [open $table_file w]
puts $out "# $model_file, library $library, cell $cell_name"
set ports 0
foreach pin [get_lib_pins $library/$cell_name/*] {
    set direction [get_property $pin direction]
    if {$direction in {input output inout}} {
        puts $out "port\t[get_name $pin]\t$direction"
        incr ports
    }
}
set arcs 0
foreach arc_set [$cell timing_arc_sets] {
    puts $out "arc\t[[$arc_set from] name]\t[[$arc_set to] name]\t[$arc_set role]"
    incr arcs
}
close $out
if {!$ports || !$arcs} {
    error "$model_file: $ports ports and $arcs timing arcs"
}
puts "list_model_arcs: $ports ports, $arcs arc sets in $model_file"
