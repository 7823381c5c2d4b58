# ==============================================================================
# strip_spares.tcl    A placed database without its spare clusters
# ==============================================================================

# Reads STRIP_IN and writes STRIP_OUT with every spare_ instance and tie-low
# net removed and nothing else changed.
read_db $::env(STRIP_IN)
set block [ord::get_db_block]

set nets 0
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 0
    }
}
set cells 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr cells
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        odb::dbNet_destroy $net
        incr nets
    }
}
if {$cells == 0} {
    error "strip_spares: no spare_ cell in $::env(STRIP_IN)"
}
puts "strip_spares: $cells spare cells and $nets tie-low nets removed"
write_db $::env(STRIP_OUT)
