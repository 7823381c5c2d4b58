# ==============================================================================
# settings.tcl    Layout settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and files
# ------------------------------------------------------------------------------

set design_top       sueca_dsr
set layout_dir       build/layout
set report_dir       build/layout/reports
set netlist_file     build/synth/sueca_dsr.v
set func_sdc_file    constraints/sueca_dsr_func.sdc
set shift_sdc_file   constraints/sueca_dsr_shift.sdc

# Make passes its own paths, so the stages and the make include agree.
if {[info exists ::env(LAYOUT_NETLIST)]} { set netlist_file $::env(LAYOUT_NETLIST) }
if {[info exists ::env(LAYOUT_SDC)]} { set func_sdc_file $::env(LAYOUT_SDC) }

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set tech_lef         $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs        [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs       [list \
    $platform_dir/lef/fakeram_256x128.lef \
    $platform_dir/lef/fakeram7_64x256.lef]
set slow_libs        [concat \
    [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{R,L,SL}VT_SS_nldm_2*.lib*]] \
    [list $platform_dir/lib/NLDM/fakeram_256x128.lib \
          $platform_dir/lib/NLDM/fakeram7_64x256.lib]]
set rc_script        $platform_dir/setRC.tcl
set rcx_rules        $platform_dir/rcx_patterns.rules
set tracks_script    $platform_dir/openRoad/make_tracks.tcl
set site_name        asap7sc7p5t
set row_height       0.270
set site_width       0.054

# The FF folder also holds a later SIMPLE view of RVT, so the date stamps of
# the views are named and every corner reads the same cell set.
set view_stamps      {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach {corner tag} {fast FF typical TT} {
    set ${corner}_libs {}
    foreach vt {R L SL} {
        foreach {group stamp} $view_stamps {
            set view [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${stamp}.lib*]
            lappend ${corner}_libs $view
        }
    }
    lappend ${corner}_libs $platform_dir/lib/NLDM/fakeram_256x128.lib \
        $platform_dir/lib/NLDM/fakeram7_64x256.lib
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core = (cells + macros) / utilization, with width = aspect x height.
# Plain flops are counted at the size of their scan twin.
set target_utilization   0.46
set core_aspect          1.5
set core_margin          1.08

# Outline fixed at RTL freeze from the synthesized area of that RTL
set frozen_core_rows     608
set frozen_core_sites    4557

# Lower-left corner in um from the core origin. MY faces the pins east.
# Macros snap to the sites in x, and in y to 2.16 um, where the rows and
# the M4 tracks of the macro pins meet.
set macro_halo           2.16
set macro_snap_x         0.054
set macro_snap_y         2.160
set macro_places {
    rb0     fakeram7_64x256   {rb_?0([^0-9]|$)}         2.0    8.0    MY
    rb1     fakeram7_64x256   {rb_?1([^0-9]|$)}         2.0   60.0    MY
    rb2     fakeram7_64x256   {rb_?2([^0-9]|$)}         2.0  112.0    MY
    bank0   fakeram_256x128   {bank_?0([^0-9]|$)}      72.0   70.0    MY
    bank1   fakeram_256x128   {bank_?1([^0-9]|$)}     109.0   70.0    R0
    bank2   fakeram_256x128   {bank_?2([^0-9]|$)}     144.0   70.0    MY
    bank3   fakeram_256x128   {bank_?3([^0-9]|$)}     181.0   70.0    R0
    header  fakeram_256x128   {header}                220.0   70.0    R0
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The 648 result pins lie about 0.36 um apart, seven M5 tracks, so the
# south edge needs no second layer. M4 and M6 run east to west and serve
# only the east edge.
set pin_layer_north      M5
set pin_layer_south      M5
set pin_layer_east       M4
set pin_corner_keepout   5.0
set pins_north           {req_* core_rst_n}
set pins_south           {res_*}
set result_lanes         16
set pins_east            {wr_* ring_* scan_en test_mode}
set clock_pin_north      core_clk

# A layout whose north and east pins are taken over, or none
set pin_reference_def    ""

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set supply_pin_layer     M7
set rail_width           0.018
set strap_m5_width       0.120
set strap_m5_pitch       5.400
set strap_m5_offset      0.300
set strap_m6_width       0.288
set strap_m6_pitch       5.400
set strap_m6_offset      0.513
set strap_m7_width       0.544
set strap_m7_pitch       12.800
set strap_m7_offset      3.200
set strap_m7_spacing     5.856
set via_m6_m7_cut_pitch  0.078
set macro_strap_width    0.120
set macro_strap_pitch    2.700
set macro_grid_halo      1.000

# GPU grid above the block, from the integration notes. M8 straps run east
# to west, one net every 12.8 um, VDD first at the given height.
set gpu_m8_pitch         12.800
set gpu_m8_vdd_offset    3.200
set gpu_m8_vss_offset    9.600

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set tap_cell             TAPCELL_ASAP7_75t_R
set tap_distance         25.0
set tap_reach_limit      30.0

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set routing_layers       M2-M7
set clock_routing_layers M4-M7
set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}
set place_density        0.55
set place_timing_driven  1

# The crossbar sits below the payload banks at the centre.
set crossbar_region      {70.0 10.0 200.0 64.0}
set crossbar_max_density 45

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_cell            SDFHx1_ASAP7_75t
set scan_chain_count     8
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_enable_port     scan_en
set scan_pin_span        {20.0 140.0}
set scan_ring_clock      ring_clk
set scan_sync_patterns   {*sync_stage*}

# Window along a chain in which flops are gathered by clock leaf after the
# tree is built
set scan_order_window    64

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

set detail_displacement  40

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Every port that switches gets a buffer of its own before the tree.
set port_buffer          BUFx4f_ASAP7_75t_R

# LVT buffers keep the insertion delay, and with it the derated part of the
# skew, short. Clock wires are estimated on M5, where the trunks run.
set clock_buffers        {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer    BUFx12_ASAP7_75t_L
set clock_wire_layer     M5
set clock_sink_slew      45
set clock_max_skew       30
set sram_clock_pin       clk
set sram_tap_level       3
set sram_tap_reach       40.0
set sram_tap_share       2
set sram_tap_buffer      BUFx12_ASAP7_75t_L

# Port register banks by edge, clocked this many buffer stages up the tree
set clock_port_banks     {north req_* east wr_* south res_*}
set clock_port_advance   0

# The tree builder's own tree, or the planned one with a branch buffer for
# each port register bank and, with the quadrants, for each quadrant
set clock_tree_plan      builder
set clock_quadrants      1
set clock_branch_buffer  BUFx12_ASAP7_75t_L
set clock_mux_pattern    u_ring_clock_mux*

# The kit's limit on clock pins is 60 ps at the typical corner, and the check
# holds it at every corner. The tree and the repairs aim at 50 ps on every
# clock net at the slow corner, which leaves 10 ps for the routed wires.
set clock_slew_limit     60
set clock_slew_target    50

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Margins in ps. Hold is repaired in full on the global routes, whose wires
# come nearer to the extracted ones, and keeps 5 ps for the difference.
set setup_margin         10
set tree_hold_margin     0
set hold_cells           {HB*xp67_ASAP7_75t_*}
set route_hold_margin    5

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# No layer is derated. The first global route left no overflow, with M4,
# the fullest layer, at 24%.
set route_adjustments    {}

# ------------------------------------------------------------------------------
# Detailed routing and fill
# ------------------------------------------------------------------------------

set filler_cells         [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Sign-off's parasitics, read only where make names their folder
set eco_spef_slow        ""
set eco_spef_fast        ""
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    set eco_spef_slow    $::env(ECO_SPEF_DIR)/SS.spef
    set eco_spef_fast    $::env(ECO_SPEF_DIR)/FF.spef
}
set eco_hold_margin      0

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The fakeram macros have no layout in the kit and stay empty cells, which
# sign-off reads as black boxes by their LEF pins.
set gds_layer_file       $platform_dir/KLayout/asap7.lyt
set cell_gds_files       [lmap vt {R L SL} {set gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set gds_empty_cells      {fakeram*}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set picture_width        800

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# A speed grade builds in its own folder, and its figures replace those above
# where make names it.
if {[info exists ::env(LAYOUT_GRADE)] && $::env(LAYOUT_GRADE) ne ""} {
    source flow/grade_$::env(LAYOUT_GRADE).tcl
}
