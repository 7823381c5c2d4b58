# ==============================================================================
# Makefile    Build of the Sueca-DSR block
# ==============================================================================

# The layout reads the copy of the functional constraints that synthesis used.
LAYOUT_SDC := build/synth/sueca_dsr.sdc

include tools/tools.mk
include flow/layout.mk
include flow/backend.mk
include flow/handoff.mk
include flow/units.mk
include scripts/checks.mk
include scripts/sim_checks.mk
include scripts/signoff.mk
include scripts/clock_reports.mk
include scripts/release.mk

.DEFAULT_GOAL := synth

.PHONY: synth equivalence clean

# ------------------------------------------------------------------------------
# Synthesis and equivalence
# ------------------------------------------------------------------------------

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

equivalence: $(EQUIV_DIR)/equivalent.txt

# ------------------------------------------------------------------------------
# Cleaning
# ------------------------------------------------------------------------------

clean: layout-clean
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR)
