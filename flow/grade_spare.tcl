# ==============================================================================
# grade_spare.tcl    Layout settings of the spare-cell base
# ==============================================================================

# Read at the end of settings.tcl when make names the spare-cell base
# (LAYOUT_GRADE = spare). The base is the low-power build with clusters of
# spare cells, which flow/spares.tcl places and fixes after the taps, so the
# settings of the low-power build come first.

source flow/grade_lp.tcl

# ------------------------------------------------------------------------------
# Folders
# ------------------------------------------------------------------------------

set layout_dir           build/spare/layout
set report_dir           build/spare/layout/reports

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------

# At most 25 um between grid points each way, in whole steps over the core
set spare_pitch          25.0

# In release 1.3 half of the registers at the north, east and south ports
# lie within 1.9, 6.4 and 8.4 um of their edge, so no cluster comes nearer
# than this to a pin edge.
set spare_port_band      10.8

# A cluster moves at most this far from its grid point to free sites.
set spare_search         5.0

# RVT, as 82% of the placed logic of release 1.3. The clock gate is of the
# size that the register gates of release 1.3 have most often after repair
# (33 of 112), and the hold buffer that hold repair used most.
set spare_flavour        R
set spare_cluster_rows {
    {flop0 SDFHx1_ASAP7_75t  flop1 SDFHx1_ASAP7_75t}
    {inv_x1 INVx1_ASAP7_75t  inv_x4 INVx4_ASAP7_75t  tie_low TIELOx1_ASAP7_75t  gate ICGx4_ASAP7_75t
     buf_x2 BUFx2_ASAP7_75t  buf_x4 BUFx4f_ASAP7_75t}
    {nand2 NAND2x1_ASAP7_75t  nor2 NOR2x1_ASAP7_75t  aoi22 AOI22x1_ASAP7_75t  oai22 OAI22x1_ASAP7_75t
     xor2 XOR2x2_ASAP7_75t  hold HB1xp67_ASAP7_75t  tie_high TIEHIx1_ASAP7_75t}
}

# The plan expects 36 to 58 clusters in the frozen outline.
set spare_cluster_minimum 36
