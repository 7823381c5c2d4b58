# ==============================================================================
# sueca_dsr_1100_func.sdc    Functional mode constraints, 1.1 GHz grade
# ==============================================================================

# The grade keeps every constraint of the 1.0 GHz block. Only the core clock
# period and the bounds that the block derives from it change.
source constraints/sueca_dsr_func.sdc

set core_period 909

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

# Redefined by name, so that its uncertainty, the port delays and the
# exceptions that name it stay attached.
create_clock -name core_clk -period $core_period [get_ports core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Scan and test ports, half the period
# ------------------------------------------------------------------------------

set outside [at_mean_arrival core_clk]
set test_inputs  [get_ports {scan_in* scan_en test_mode}]
set test_outputs [get_ports scan_out*]
set_input_delay  {*}$outside -max 454.5 $test_inputs
set_output_delay {*}$outside -max 454.5 $test_outputs

# ------------------------------------------------------------------------------
# Bounds of one core period
# ------------------------------------------------------------------------------

# core_rst_n and ring_rst_n keep their bound of one core period to the first
# synchronizer stage, now 909 ps. These replace the 1000 ps bounds above.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]

# The held handshake words between the clock domains settle within one core
# period, as above, now 909 ps. These replace the 1000 ps bounds above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
