# ==============================================================================
# grade_lp.tcl    Layout settings of the low-power build
# ==============================================================================

# Read at the end of settings.tcl when make names the low-power build
# (LAYOUT_GRADE = lp). The build is the release 1.1 function with a clock
# gate in front of each SRAM macro, laid out anew at 1.0 GHz by the flow and
# settings of release 1.0. Only its folders, its pins and its SRAM taps are
# set here. The gates themselves are placed by flow/macro_gates.tcl, which
# make runs after the tree for this build alone.

# ------------------------------------------------------------------------------
# Folders
# ------------------------------------------------------------------------------

set layout_dir           build/lp/layout
set report_dir           build/lp/layout/reports

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The north and east pins are those of release 1.0, as its placed layout
# holds them, so that the build replaces release 1.0 without change at the
# top.
set pin_reference_def    build/layout/placed.def

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# Each macro's gate adds about 36 ps at SS to its clock, about one buffer
# stage, so the taps are taken one stage higher than in release 1.0. With
# the taps of release 1.0, banks 0 and 3 and the third return buffer macro
# were clocked as late as the registers that launch into them, and the
# layout took 2,137 hold cells, against 1,724 with these.
set sram_tap_level       4

# A gate stands within this many um of its macro's clock pin (Manhattan),
# and the stage stops otherwise.
set macro_gate_reach     10.0
