# ==============================================================================
# grade_1100.tcl    Layout settings of the 1.1 GHz grade
# ==============================================================================

# Read at the end of settings.tcl when make names the grade. The figures that
# the clock period bears on are restated here, so that the grade's stand in
# one place. The first run of the grade met 909 ps with the figures of the
# 1.0 GHz block, so they are unchanged. The period and the constraints are in
# the grade's own functional constraints.

# ------------------------------------------------------------------------------
# Folders
# ------------------------------------------------------------------------------

set layout_dir           build/grade/layout
set report_dir           build/grade/layout/reports

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The north and east pins are those of release 1.0, as its placed layout
# holds them.
set pin_reference_def    build/layout/placed.def

# ------------------------------------------------------------------------------
# Threshold voltages
# ------------------------------------------------------------------------------

# Synthesis maps to RVT, LVT and SLVT against 909 ps and spends SLVT on the
# paths that need it. The repairs may use all three flavours, with the
# platform's weak cells barred as before.
set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# LVT buffers keep the insertion delay near 250 ps and the derated part of
# the skew small. Port registers stay within 30 ps of the mean arrival, and
# every tree pin aims at 50 ps at the slow corner against the 60 ps limit.
set clock_buffers        {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer    BUFx12_ASAP7_75t_L
set clock_sink_slew      45
set clock_max_skew       30
set clock_slew_target    50

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Margins in ps. Setup is repaired 10 ps beyond the period behind the tree
# and on the global routes, and hold in full on the global routes with 5 ps
# kept for the extracted wires. The routed grade held scan shift at the fast
# corner by 0.7 ps, so the ECO stage repairs hold on the routed database up
# to 5 ps, the margin that a block keeps for the top's flat timing.
set setup_margin         10
set tree_hold_margin     0
set route_hold_margin    5
set eco_hold_margin      5
