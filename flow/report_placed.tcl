# ==============================================================================
# report_placed.tcl    Placed timing and congestion
# ==============================================================================

source flow/common.tcl
open_stage 7_place_detail.odb
load_timing

set_routing_layers -signal $routing_layers -clock $clock_routing_layers

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------------------

set timing_file $report_dir/placed_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $timing_file
report_checks -path_delay min -group_path_count 2 -digits 1 >> $timing_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file

set summary_file $report_dir/placed_summary.rpt
report_wns -digits 1 > $summary_file
report_tns -digits 1 >> $summary_file
report_worst_slack -min -digits 1 >> $summary_file

# The total mixes the groups, so each group's failing endpoints are counted
# apart.
set summary [open $summary_file a]
puts $summary [format "\n%-12s %10s %12s %12s" group failing wns_ps tns_ps]
foreach group [concat [lmap clock [all_clocks] {get_name $clock}] {{path delay}}] {
    set worst [lindex [find_timing_paths -path_delay max -path_group $group] 0]
    if {$worst eq ""} {
        continue
    }
    set total 0.0
    set ends [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 -slack_max 0]
    foreach end $ends {
        set total [expr {$total + [get_property $end slack]}]
    }
    puts $summary [format "%-12s %10d %12.1f %12.1f" [string map {" " _} $group] [llength $ends] \
        [get_property $worst slack] $total]
}
close $summary
report_checks -path_delay max -group_path_count 1 -format end -digits 1 >> $summary_file

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
