# ==============================================================================
# report_final.tcl    Routed timing at both corners and modes
# ==============================================================================

source flow/common.tcl
open_scenes final.odb

# The routed wires are extracted and read back before the constraints, so
# that the port budgets count from the extracted tree.
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef

set ::clock_tree_built 1
load_scene_timing

# ------------------------------------------------------------------------------
# Paths and limits
# ------------------------------------------------------------------------------

foreach scene $scene_names {
    set path_file $report_dir/final_paths_$scene.rpt
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} \
        -digits 1 > $path_file
    report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} \
        -digits 1 >> $path_file
    report_check_types -max_slew -max_capacitance -max_fanout -scenes $scene -violators \
        -digits 1 >> $path_file
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set summary_file $report_dir/final_summary.rpt
report_scenes $summary_file
report_wns -digits 1 >> $summary_file
report_tns -digits 1 >> $summary_file
report_wns -min -digits 1 >> $summary_file
report_tns -min -digits 1 >> $summary_file
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $summary_file

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set clock_file $report_dir/final_clocks.rpt
file delete $clock_file
foreach scene $scene_names {
    report_clock_latency -scenes $scene -digits 1 >> $clock_file
    report_clock_skew -scenes $scene -digits 1 >> $clock_file
}
