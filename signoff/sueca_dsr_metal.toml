# ==============================================================================
# sueca_dsr_metal.toml    Sign-off of release 1.5, the metal-only change
# ==============================================================================

# Release 1.5 is the routed spare-cell base of release 1.4 with one change of
# function made in the metal and via layers alone: RB_HIGH_WATER takes no new
# occupancy while COUNT_EN is 0. Its RTL, bench and model are the patched
# copy that make writes into build/metal, and its netlist is proved equal to
# that RTL synthesized anew. Power grid, drop sources and workload are those
# of the base.
include = ["signoff/sueca_dsr_metal.limits.toml", "signoff/sueca_dsr.sources.toml"]
design  = "build/metal/design.json"

# Eight macros and about 52,000 cells, so every tool gets three times its time
patience = 3

[files]
synth = "build/metal/synth/sueca_dsr.v"
def   = "build/metal/layout/final.def"
gds   = "build/metal/layout/final.gds"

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
# Planted faults
# ------------------------------------------------------------------------------

# The bench must tell the new rule from the old one and from a COUNT_EN that
# is read one cycle early.
[[fault]]
patch = "tests/faults/metal_release_1_4_line.patch"
build = "make metal-src"
fails = "bench"

[[fault]]
patch = "tests/faults/metal_early_count_en.patch"
build = "make metal-src"
fails = "bench"

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

# The change is made in the metal and via layers of the routed base alone,
# so the base layers, fill included, and the clock tree stay as they are,
# and the ports, pins, pin order and outline stay those of release 1.0.
[frozen]
start = "build/spare/layout/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

# ------------------------------------------------------------------------------
# Bounds of the change
# ------------------------------------------------------------------------------

# No cell of the base is added, removed, resized or moved: the spares used
# were placed in the base.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Nets of the fix, from the cones found: the cut net, whose eight loads
# move; the new outputs of the spare inverter and AOI22; the inverted
# override and the inverted COUNT_EN, which each gain a load; and the
# cluster's tie-low net, which loses the spares' five inputs. That is 6. The
# router can have to redo untouched nets whose pins it can no longer reach
# (DRT-1231). Each of the eight load pins that the qualified net reaches lies
# in a dense group of the register's AO332 gates, so one such net is allowed
# for each of them: 6 + 8 = 14.
[[goal]]
figure = "nets_rerouted"
max    = 14
