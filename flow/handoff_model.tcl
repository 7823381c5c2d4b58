# ==============================================================================
# handoff_model.tcl    Liberty timing model of the block at one corner
# ==============================================================================

source flow/settings.tcl

set corner     $::env(HANDOFF_CORNER)
set model_file $::env(HANDOFF_LIB)

# Only this corner's libraries are read. With several corners loaded, the
# model gets the slow corner's clock-to-output, which would hide hold misses
# at the top.
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $layout_dir/final.odb

# The extracted wires are read before the constraints, so that the port
# budgets count from the routed tree, as in the final report.
read_spef $layout_dir/final.spef

# The constraints have no driving cell, because the model would count the
# buffer on the clock port into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

write_timing_model -library_name [file rootname [file tail $model_file]] -cell_name $design_top \
    $model_file

# Worst paths for the log
report_checks -path_delay min_max -group_path_count 1 -digits 1
