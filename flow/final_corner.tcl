# ==============================================================================
# final_corner.tcl    The signed-off layout at one corner
# ==============================================================================

source flow/settings.tcl

# Only the corner's libraries are read, since with several corners loaded a
# fast view gets the slow corner's clock-to-output and hides hold misses. The
# extracted wires are read before the constraints, so that the port budgets
# count from the routed tree, as in the final report.
proc open_final_corner {corner sdc_file} {
    foreach lib [set ::${corner}_libs] {
        read_liberty $lib
    }
    read_db $::layout_dir/final.odb
    read_spef $::layout_dir/final.spef
    set ::clock_tree_built 1
    read_sdc $sdc_file
}
