# ==============================================================================
# placed_no_ring_clock.sdc    Functional constraints without the ring clock
# ==============================================================================

source constraints/sueca_dsr_func.sdc

# The ring domain and its ports are left untimed.
delete_clock [get_clocks ring_clk]
