# ==============================================================================
# timing_classes.tcl    Failing setup paths of a routed layout, as JSON
# ==============================================================================

# Environment: CLASSES_DEF, CLASSES_SPEF, CLASSES_SDC, CLASSES_OUT and CLASSES_SLACK_MAX. The
# slow corner only, with the extracted wires of the named SPEF.
source flow/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CLASSES_DEF)
read_spef $::env(CLASSES_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CLASSES_SDC)

# One path for each endpoint under the slack bound, 0 unless named
set out $::env(CLASSES_OUT)
set slack_max [expr {[info exists ::env(CLASSES_SLACK_MAX)] ? $::env(CLASSES_SLACK_MAX) : 0}]
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max \
    -format json > $out/failing.json
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max \
    -format full_clock_expanded -digits 1 > $out/failing.rpt
report_wns -digits 1 > $out/totals.txt
report_tns -digits 1 >> $out/totals.txt
