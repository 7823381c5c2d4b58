# ==============================================================================
# sueca_dsr_spare.toml    Sign-off of the spare-cell base, release 1.4
# ==============================================================================

# The base is the low-power build of release 1.3, laid out anew from its
# synthesized netlist with clusters of spare cells. Its function, RTL and
# testbench are those of release 1.3, in the patched copy that make writes
# into build/lp. Its power grid and drop sources are those of release 1.0,
# and its workload power averages the whole workload run.
include = ["signoff/sueca_dsr_spare.limits.toml", "signoff/sueca_dsr.sources.toml"]
design  = "build/lp/design.json"

# Eight macros and about 52,000 cells, so every tool gets three times its time
patience = 3

[files]
synth = "build/lp/synth/sueca_dsr.v"
def   = "build/spare/layout/final.def"
gds   = "build/spare/layout/final.gds"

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

# The stall counters live in the core domain, and their read value joins the
# node's read value before u_ring.read_hold, so the crossings are those of
# release 1.0.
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

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.acknowledge"]
reason = "handshake levels between ring_clk and core_clk, held until answered"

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

# ------------------------------------------------------------------------------
# Frozen outline
# ------------------------------------------------------------------------------

# The base replaces release 1.0 at the top without change, so its ports,
# pins, pin order and outline are those of release 1.0. Cells and wires are
# its own.
[frozen]
start = "build/layout/final.def"
keep  = ["ports", "pins", "pin_order", "outline"]
