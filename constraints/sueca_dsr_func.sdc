# ==============================================================================
# sueca_dsr_func.sdc    Functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds test_mode low, so the ring clock mux passes ring_clk
# and the synchronized resets act.
set_case_analysis 0 [get_ports test_mode]

# Functional mode holds scan_en low, so the clock gates follow their own
# enables and no scan path is timed.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM Liberty has a typical view only, so its delays are derated by 10%
# both ways in place of the 5% of the other cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Requests, north
set request_inputs  [get_ports -filter "direction == input" req_*]
set request_outputs [get_ports -filter "direction == output" req_*]
set_input_delay  {*}$outside -max 650 $request_inputs
set_input_delay  {*}$outside -min 0   $request_inputs
set_output_delay {*}$outside -max 650 $request_outputs
set_output_delay {*}$outside -min 0   $request_outputs

# Results and credits, south
set result_inputs  [get_ports -filter "direction == input" res_*]
set result_outputs [get_ports -filter "direction == output" res_*]
set_input_delay  {*}$outside -max 450 $result_inputs
set_input_delay  {*}$outside -min 0   $result_inputs
set_output_delay {*}$outside -max 450 $result_outputs
set_output_delay {*}$outside -min 0   $result_outputs

# Tile writes, east
set write_inputs  [get_ports -filter "direction == input" wr_*]
set write_outputs [get_ports -filter "direction == output" wr_*]
set_input_delay  {*}$outside -max 400 $write_inputs
set_input_delay  {*}$outside -min 0   $write_inputs
set_output_delay {*}$outside -max 400 $write_outputs
set_output_delay {*}$outside -min 0   $write_outputs

# Scan and test ports, half the period
set test_inputs  [get_ports {scan_in* scan_en test_mode}]
set test_outputs [get_ports scan_out*]
set_input_delay  {*}$outside -max 500 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 500 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs

# ------------------------------------------------------------------------------
# Ring clock interface
# ------------------------------------------------------------------------------

set outside [at_mean_arrival ring_clk]

set ring_inputs  [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay  {*}$outside -max 2000 $ring_inputs
set_input_delay  {*}$outside -min 0    $ring_inputs
set_output_delay {*}$outside -max 2000 $ring_outputs
set_output_delay {*}$outside -min 0    $ring_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# The zero input delays give each reset a launching clock, so that the timer
# counts its synchronizer input as constrained. The bounds below replace them.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# core_rst_n has no relation to core_clk and reaches only the first stage of
# its synchronizer. Its wire is bounded to one core period and has no hold
# check, because the synchronizer takes any arrival time.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n has no relation to ring_clk and reaches only the first stage of
# its synchronizer. It gets the same bound as core_rst_n, which keeps the
# synchronizer near the east pins, and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Core to ring: the acknowledge enters a ring synchronizer and the read data
# is held while it stands. One core period keeps both far inside the two ring
# cycles that the synchronizer takes. The clocks are asynchronous, so there is
# no hold relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Ring to core: the request enters a core synchronizer while the address, the
# write flag and the write data are held. One core period lets the held word
# settle at least one core cycle before the synchronized request captures it.
# The clocks are asynchronous, so there is no hold relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
