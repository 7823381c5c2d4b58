# ==============================================================================
# placed_missing_port.sdc    Functional constraints naming an absent port
# ==============================================================================

source constraints/sueca_dsr_func.sdc

# The write port has no byte mask, so this query matches nothing.
set_input_delay -clock core_clk -max 400 [get_ports wr_mask*]
