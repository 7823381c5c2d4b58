# ==============================================================================
# floorplan_small.tcl    Settings of the small floorplan check case
# ==============================================================================

set platform_dir         $::env(FLOW_HOME)/platforms/asap7
set tech_lef             $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs            [list $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs           [list $platform_dir/lef/fakeram7_64x25.lef]

set row_height           0.270
set site_width           0.054

set target_utilization   0.46
set frozen_core_rows     40
set frozen_core_sites    300
set core_aspect          1.5
set core_margin          1.08
set macro_halo           0.27
set macro_snap_x         0.054
set macro_snap_y         0.270
set macro_places {
    buffer  fakeram7_64x25    {u_buffer}                0.54   4.32    MY
}

set pin_layer_north      M5
set pin_layer_south      M5
set pin_layer_east       M4
set pins_north           {req_*}
set pins_south           {res_*}
set pins_east            {wr_* scan_en test_mode}
set clock_pin_north      core_clk

set supply_pin_layer     M7
set strap_m7_pitch       12.800
set gpu_m8_pitch         12.800

set scan_chain_count     2
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_sync_patterns   {*sync_stage*}
