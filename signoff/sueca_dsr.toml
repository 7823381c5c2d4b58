# ==============================================================================
# sueca_dsr.toml    Sign-off configuration of the Sueca-DSR block
# ==============================================================================

include = ["signoff/sueca_dsr.limits.toml"]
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
