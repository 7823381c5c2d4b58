# ==============================================================================
# report_port_slacks.tcl    Worst setup and hold slack at every port
# ==============================================================================

# One corner and one set of constraints in a session of its own. The table
# gives each port's worst slack over the paths that start or end there, for
# a comparison of two sets of constraints on the same layout. Supply ports
# are left out.

source flow/final_corner.tcl

set corner     $::env(PORT_SLACK_CORNER)
set sdc_file   $::env(PORT_SLACK_SDC)
set table_file $::env(PORT_SLACK_TABLE)

open_final_corner $corner $sdc_file

set out [open $table_file w]
puts $out "# port\tdirection\tsetup_ps\thold_ps    corner $corner, constraints $sdc_file"
set count 0
foreach port [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} [get_ports *]] {
    if {[get_property $port direction] ni {input output inout}} continue
    puts $out [join [list [get_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
    incr count
}
close $out
if {!$count} {
    error "no port in the design"
}
puts "report_port_slacks: $count ports, corner $corner, $sdc_file"
