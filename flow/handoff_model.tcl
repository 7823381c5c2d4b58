# ==============================================================================
# handoff_model.tcl    Liberty timing model of the block at one corner
# ==============================================================================

source flow/final_corner.tcl

set model_file $::env(HANDOFF_LIB)

# The constraints have no driving cell, because the model would count the
# buffer on the clock port into every arc.
open_final_corner $::env(HANDOFF_CORNER) $::env(HANDOFF_SDC)

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

write_timing_model -library_name [file rootname [file tail $model_file]] -cell_name $design_top \
    $model_file

# Worst paths for the log
report_checks -path_delay min_max -group_path_count 1 -digits 1
