# ==============================================================================
# metal_settings.tcl    Settings of the metal-only change
# ==============================================================================

# The change starts from the routed spare-cell base in the layout folder of
# the settings and writes its own stages beside it.
set metal_start_dir      $layout_dir
set metal_start_db       $metal_start_dir/final.odb
set layout_dir           build/metal/layout
set report_dir           build/metal/layout/reports
file mkdir $layout_dir $report_dir

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# RB_HIGH_WATER takes the occupancy only while COUNT_EN is 1. Its registers,
# the registers that the occupancy comparison reads, and the qualifier, as
# patterns of database names without bus escapes
set metal_registers      {u_ring.high_water[*]}
set metal_compared       {u_ring.high_water[*] u_return.entries[*]}
set metal_register_bits  7
set metal_qualifier      {u_ring.ctrl[0]}

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Cluster cells by kind, as flow/spares.tcl names them. The AOI22's second
# pair takes the inverted cut net on both pins, so no constant is needed
# and the tie-high cell stays spare.
set metal_spare_prefix   spare_
set metal_cluster_cells {
    inverted  inv_x1
    gate      aoi22
    override  inv_x4
}
