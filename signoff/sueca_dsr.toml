# ==============================================================================
# sueca_dsr.toml    Sign-off configuration of the Sueca-DSR block
# ==============================================================================

include = ["signoff/sueca_dsr.limits.toml", "signoff/sueca_dsr.sources.toml"]
design  = "design.json"

# Eight macros and about 52,000 cells, so every tool gets three times its time
patience = 3

[files]
synth = "build/synth/sueca_dsr.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sueca_dsr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sueca_dsr_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's model of this macro ORs a write into the row, so the project's
# own model, which replaces it, is simulated instead.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# The kit ships no model of this macro.
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Each asynchronous reset enters its own three-stage synchronizer, which
# asserts and releases at the clock edge.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.sync_stage"]
reason = "core_rst_n is asynchronous and reaches only u_core_reset"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.sync_stage"]
reason = "ring_rst_n is asynchronous and reaches only u_ring_reset"

# The ring access is one request and acknowledge handshake, each level
# through a two-flop synchronizer (u_ring.u_req_sync, u_ring.u_ack_sync).
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.acknowledge"]
reason = "handshake levels between ring_clk and core_clk, held until answered"

# The held access and the read data stand still while their request or
# acknowledge is up, and are captured only behind the synchronized level.
[[crossing]]
scheme = "qualified"
from   = ["u_ring.held_write", "u_ring.held_address", "u_ring.held_data"]
to     = ["u_ring.access_write", "u_ring.access_address", "u_ring.access_data"]
reason = "held while u_ring.request stands, and u_gate_access opens on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.read_hold"]
to     = ["u_ring.ring_out_data"]
reason = "held while u_ring.acknowledge stands, and taken on the synchronized acknowledge"
