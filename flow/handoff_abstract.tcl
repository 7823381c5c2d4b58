# ==============================================================================
# handoff_abstract.tcl    Abstract LEF of the routed block
# ==============================================================================

source flow/settings.tcl

read_db $layout_dir/final.odb

# Every routing layer that the block uses is closed over the whole die, so
# that the top routes over the block only on M8 and M9.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
