# ==============================================================================
# handoff_arrival.tcl    Mean clock arrival of the signed-off layout
# ==============================================================================

# The project's constraints count the port budgets from the mean clock
# arrival at the registers, through the helper of the sign-off command. This
# session measures the same figures at one corner and in one mode, so that the
# hand-off constraints can carry them as numbers.

source flow/final_corner.tcl

set sdc_file      $::env(HANDOFF_PROJECT_SDC)
set arrival_file  $::env(HANDOFF_ARRIVAL)
set corner        $::env(HANDOFF_CORNER)

# One corner in a session, as in the sign-off
open_final_corner $corner $sdc_file

# ------------------------------------------------------------------------------
# Figures of each clock
# ------------------------------------------------------------------------------

# report_arrival gives "(CLOCK ^) r EARLY:LATE f ..." for the rising edge.
proc rising_arrival {clock_name pin} {
    with_output_to_variable text { report_arrival $pin -digits 3 }
    set head "($clock_name ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock_name at [get_full_name $pin]: $text"
    }
    return [list $early $late]
}

set lines {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set reference [at_mean_arrival $clock_name]
    if {[llength $reference] != 4 || [lindex $reference 2] ne "-reference_pin"} {
        error "$clock_name has no clock tree in this mode: at_mean_arrival gave '$reference'"
    }
    set pin [lindex $reference 3]
    set mean [mean_clock_arrival $clock_name]
    set registers [dict size [lindex [dict values [::clock_arrival::sinks $clock_name]] 0]]
    lassign [rising_arrival $clock_name $pin] early late
    lappend lines [format "clock %s registers %d mean %.3f early %.3f late %.3f reference {%s}" \
        $clock_name $registers $mean $early $late [get_full_name $pin]]
}
if {![llength $lines]} {
    error "no clock in $sdc_file"
}

set out [open $arrival_file w]
puts $out "# Clock arrival at the registers in ps, corner $corner, constraints $sdc_file"
puts $out "# mean: the mean of each register's early and late arrival; early and late: the"
puts $out "# register nearest the mean, which the project's constraints count from"
puts $out [join $lines \n]
close $out
puts [join $lines \n]
