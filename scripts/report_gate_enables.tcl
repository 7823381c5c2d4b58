# ==============================================================================
# report_gate_enables.tcl    SRAM clock gate enables on the routed layout
# ==============================================================================

# One corner in a session of its own, on the flow's extraction of the routed
# layout. Each macro's clock gate is timed at its enable, against the gate's
# own clock, beside the macro's chip enable against the macro's clock, so
# that the cost of the gate shows as the difference.

source flow/final_corner.tcl

set corner     $::env(GATE_ENABLE_CORNER)
set table_file $::env(GATE_ENABLE_TABLE)

open_final_corner $corner $func_sdc_file

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set out [open $table_file w]
puts $out [format "# corner %s, constraints %s, times in ps" $corner $func_sdc_file]
puts $out [format "%-24s %10s %10s %10s %10s %10s %10s %10s %10s %-40s" macro gate_clock macro_clock \
    enable_setup ce_setup enable_hold ce_hold clock_slew gate_um start_of_enable]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set count 0
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
    set name [get_full_name $macro]
    set gate [get_cells -quiet [string map {u_macro u_gate.u_icg} $name]]
    if {[llength $gate] != 1} {
        error "gate enables: $name has no clock gate"
    }
    set gate_name [get_full_name $gate]
    set enable    [get_pins $gate_name/ENA]
    set chip      [get_pins $name/ce_in]
    set clock_pin [get_pins $name/clk]
    set path [find_timing_paths -to $enable -path_delay max]
    if {[llength $path] != 1} {
        error "gate enables: no setup path to $gate_name/ENA"
    }
    set start [get_full_name [get_property $path startpoint]]

    # Distance from the gate's origin to the macro's clock pin
    set macro_inst [$block findInst $name]
    set gate_inst  [$block findInst $gate_name]
    lassign [[$macro_inst findITerm clk] getAvgXY] found pin_x pin_y
    lassign [$gate_inst getLocation] gate_x gate_y
    set distance [expr {double(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / $dbu}]

    puts $out [format "%-24s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %-40s" \
        [string map {.u_macro ""} $name] \
        [get_property [get_pins $gate_name/CLK] arrival_max_rise] [get_property $clock_pin arrival_max_rise] \
        [get_property $enable slack_max] [get_property $chip slack_max] \
        [get_property $enable slack_min] [get_property $chip slack_min] \
        [get_property $clock_pin slew_max] $distance $start]
    incr count
}
close $out
if {!$count} {
    error "gate enables: no SRAM macro in the design"
}
puts "report_gate_enables: $count macros, corner $corner"
