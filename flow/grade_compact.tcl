# ==============================================================================
# grade_compact.tcl    Layout settings of the compact derivative
# ==============================================================================

# Read at the end of settings.tcl when make names the compact derivative
# (LAYOUT_GRADE = compact). The derivative is a spare-cell base like release
# 1.4, so those settings come first, and its own outline, macros, pins and
# bands replace theirs.

source flow/grade_spare.tcl

# ------------------------------------------------------------------------------
# Folders
# ------------------------------------------------------------------------------

set layout_dir           build/compact/layout
set report_dir           build/compact/layout/reports

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Starting utilizations that the trials take, highest first
set compact_utilizations {0.60 0.575 0.55}

# Each candidate names its return buffer column, its north band in um, the
# global route's derating of the lower layers and a placement density cap
# over the south band in percent (0 for none). Two macros in the west column
# put the third at the south edge beside the first, pins facing across a
# channel for the return logic. The derated candidates move wires from M2 to
# M4 onto M5 to M7, which the smaller die leaves less used. The capped ones
# hold the band to the density of release 1.0's, 26%.
set compact_candidates {
    west3_north10        west3     10.0    {}                        0
    west3_north4         west3     4.32    {}                        0
    west2_north10        west2     10.0    {}                        0
    west2_north4         west2     4.32    {}                        0
    west3_north4_upper   west3     4.32    {M2 0.5 M3 0.4 M4 0.4}    0
    west2_north4_upper   west2     4.32    {M2 0.5 M3 0.4 M4 0.4}    0
    west3_north4_sparse  west3     4.32    {}                        26
    west2_north4_sparse  west2     4.32    {}                        26
}
set compact_east_strip      9.36
set compact_header_channel  22.28
set compact_bank_channel    20.28
set compact_return_channel  10.0
set compact_crossbar_floor  8.0
set compact_crossbar_gap    6.0

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Chosen from the trials: the smallest outline whose south band, crossbar,
# global route and placed timing meet the criteria and which routes clean,
# at 57.5%, with two return buffer macros in the west column, the third at
# the south edge and the bank row 5.64 um below the north edge. At 60% the
# candidate that meets the criteria leaves 2,800 violations over B0, and
# the one without the band cap 894. flow/compact_outline.tcl derives these
# values from the netlist and the macros' sizes.
set target_utilization   0.575
set frozen_core_rows     544
set frozen_core_sites    4076

set macro_places {
    rb0     fakeram7_64x256   {rb_?0([^0-9]|$)}           0.000    1.080    MY
    rb1     fakeram7_64x256   {rb_?1([^0-9]|$)}           0.000   50.760    MY
    rb2     fakeram7_64x256   {rb_?2([^0-9]|$)}          47.574    1.080    R0
    header  fakeram_256x128   {header}                  194.024   57.240    R0
    bank3   fakeram_256x128   {bank_?3([^0-9]|$)}       155.024   57.240    R0
    bank2   fakeram_256x128   {bank_?2([^0-9]|$)}       118.024   57.240    MY
    bank1   fakeram_256x128   {bank_?1([^0-9]|$)}        96.984   57.240    R0
    bank0   fakeram_256x128   {bank_?0([^0-9]|$)}        59.984   57.240    MY
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The north and east pins of release 1.0 in their order, spread along the
# shorter edges by flow/compact_pins.py. The scan pins keep their place in
# the height of the die.
set pin_reference_def    build/compact/pins.def
set scan_pin_span        {17.810 125.342}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The crossbar lies under B1 to B3, east of the south return buffer macro.
# The whole south band is capped at the density of release 1.0's band, so
# that its lower layers are no fuller than there.
set crossbar_region      {82.984 8.000 171.744 51.240}
set south_band_region    {35.410 0.000 220.104 55.080}
set band_max_density     26

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------

# The grid of release 1.4's pitch on the smaller core keeps 28 of its 54
# points clear of halos and port rows.
set spare_cluster_minimum 28
set spare_high_nets      1

# A trial's own settings, where make names one
if {[info exists ::env(COMPACT_TRIAL)] && $::env(COMPACT_TRIAL) ne ""} {
    source $::env(COMPACT_TRIAL)
}
