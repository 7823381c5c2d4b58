# ==============================================================================
# lp.mk    Release 1.3: the low-power build of the release 1.1 function
# ==============================================================================

# The low-power build is the patched copy of release 1.1 with a clock gate
# in front of each SRAM macro, built anew at 1.0 GHz by the flow of release
# 1.0 in a folder of its own. Its RTL is release 1.1's with one more patch,
# which make applies to a copy, and its layout settings name only its
# folders and pins (flow/grade_lp.tcl).

LP_NAME        := sueca_dsr_lp
LP_DIR         := build/lp
LP_SRC         := $(LP_DIR)/src
LP_DESIGN      := $(LP_DIR)/design.json
LP_PATCHES     := $(ECO_PATCHES) eco/macro_clock_gates_rtl.patch
LP_SYNTH_DIR   := $(LP_DIR)/synth
LP_NETLIST     := $(LP_SYNTH_DIR)/sueca_dsr.v
LP_LAYOUT      := $(LP_DIR)/layout

LP_SYNTH_MAKE   = $(MAKE) --no-print-directory SYNTH_DIR=$(LP_SYNTH_DIR) SYNTH_RTL=$(LP_SRC)/rtl
LP_MAKE         = $(MAKE) --no-print-directory LAYOUT_GRADE=lp LAYOUT_MACRO_GATES=1 LAYOUT_DIR=$(LP_LAYOUT) \
                      LAYOUT_NETLIST=$(LP_NETLIST) LAYOUT_SDC=$(LP_SYNTH_DIR)/sueca_dsr.sdc

.PHONY: lp-src lp-synth lp-place lp-layout lp-equivalence

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

$(LP_DIR)/src.md5: $(LP_PATCHES) $(ECO_SOURCES) scripts/eco_design.py
	$(call patched_copy,$(LP_DIR),$(LP_PATCHES),$(LP_DESIGN))

$(LP_DESIGN): $(LP_DIR)/src.md5 ;

lp-src: $(LP_DESIGN)

# ------------------------------------------------------------------------------
# Synthesis and equivalence
# ------------------------------------------------------------------------------

lp-synth: $(LP_DESIGN)
	@$(LP_SYNTH_MAKE) synth

# The placed netlist against the patched RTL, guided by the build's own
# synthesis
lp-equivalence:
	@$(LP_SYNTH_MAKE) equivalence EQUIV_NETLIST=$(LP_LAYOUT)/placed.v EQUIV_DIR=$(LP_DIR)/equivalence

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The make of the layout runs in the build's folder, so that the stages of
# release 1.0 and of this build never stand for one another.
ifneq ($(LAYOUT_GRADE),lp)

# The north and east pins come from the placed release 1.0.
lp-place: lp-synth $(LAYOUT_DIR)/placed.def
	@$(LP_MAKE) layout

# The routed picture is committed as doc/layout_lp.png.
lp-layout: lp-place
	@$(LP_MAKE) layout-gds layout-reports $(LP_LAYOUT)/layout_routed.png
	@cmp -s $(LP_LAYOUT)/layout_routed.png doc/layout_lp.png || cp $(LP_LAYOUT)/layout_routed.png doc/layout_lp.png

endif

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The own checks of release 1.0 run on the build's folder, with its
# configuration.
LP_SIGNOFF_CONFIG := signoff/$(LP_NAME).toml
LP_SIGNOFF_OUT    := build/signoff/lp
LP_OWN_DIR        := $(LP_DIR)/own
LP_CHECK_MAKE      = $(LP_MAKE) SIGNOFF_CONFIG=$(LP_SIGNOFF_CONFIG) SIGNOFF_OUT=$(LP_SIGNOFF_OUT) \
                         OWN_DIR=$(LP_OWN_DIR) SIM_CHECK_DIR=$(LP_DIR)/sim_checks \
                         EXCEPTIONS_SELFTEST_DIR=$(LP_DIR)/exceptions_selftest

.PHONY: lp-checks lp-signoff lp-signoff-selftest

lp-checks:
	@$(LP_CHECK_MAKE) signoff-checks VERDICT_ROW=$(VERDICT_ROW)

lp-signoff-selftest:
	@$(LP_CHECK_MAKE) signoff-selftest

# The build is rebuilt as far as anything has changed, then judged.
lp-signoff: lp-layout $(LP_DESIGN)
	$(call signoff_and_checks,lp,$(LP_SIGNOFF_CONFIG),$(LP_SIGNOFF_OUT),$(LP_OWN_DIR))

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# The views are written by the rules of release 1.0 from the build's folder,
# with a manifest of their own, which names the last commit that changed a
# file that the build is made from.
LP_HANDOFF_DIR    := $(LP_DIR)/handoff
LP_HANDOFF_RECORD := runs/handoff_manifest_1_3.txt
LP_LAYOUT_INPUTS   = $(HANDOFF_LAYOUT_INPUTS) $(filter-out eco/stall_counters_bench.patch,$(LP_PATCHES)) \
                     scripts/eco_design.py flow/stall_eco.mk flow/lp.mk flow/grade_lp.tcl
LP_HANDOFF_MAKE    = $(LP_MAKE) HANDOFF_DIR=$(LP_HANDOFF_DIR) HANDOFF_WORK=$(LP_DIR)/handoff_work \
                         HANDOFF_RECORD=$(LP_HANDOFF_RECORD) HANDOFF_LAYOUT_INPUTS='$(LP_LAYOUT_INPUTS)'

# The build replaces release 1.0 without change at the top, so its
# abstract's pins and its pin order must equal those of release 1.0.
$(eval $(call pinned_handoff_rules,lp,LP))

# ------------------------------------------------------------------------------
# Reports of the gates, the hold cells and the power
# ------------------------------------------------------------------------------

# The gates' enables against their clocks, at the slow and the fast corner,
# on the flow's extraction of the routed layout
LP_REPORT_DIR := $(LP_LAYOUT)/reports
LP_REPORT_RUN  = LAYOUT_GRADE=lp LAYOUT_SDC=constraints/sueca_dsr_func.sdc $(PNR) -threads 4 -exit

.PHONY: lp-gate-enables lp-hold-classes

lp-gate-enables:
	$(call built,$(LP_LAYOUT)/final.odb $(LP_LAYOUT)/final.spef)
	@for corner in slow fast; do \
	    GATE_ENABLE_CORNER=$$corner GATE_ENABLE_TABLE=$(LP_REPORT_DIR)/gate_enables_$$corner.txt \
	        $(LP_REPORT_RUN) scripts/report_gate_enables.tcl > $(LP_LAYOUT)/logs/gate_enables_$$corner.log 2>&1 || \
	        { tail -n 20 $(LP_LAYOUT)/logs/gate_enables_$$corner.log; exit 1; }; \
	    cat $(LP_REPORT_DIR)/gate_enables_$$corner.txt; \
	done

# Hold slack and hold cells by class, behind the tree and on the routed layout
lp-hold-classes:
	@$(LP_MAKE) report-hold-classes

# The workload power of release 1.1 and of this build, each split by macro,
# clock tree and gate, kind of cell and unit from its sign-off's instance
# powers, and each part's difference between them. The SRAMs' clock energy
# per edge comes from their Liberty. Every split must add up to the
# sign-off's own total.
LP_POWER_DIR := $(LP_DIR)/power
LP_POWER_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LP_POWER      = $(PYTHON) -B scripts/power_split.py \
                    --run "1.1=$(ECO_SIGNOFF_OUT)=signoff/sueca_dsr.limits.toml" \
                    --run "1.3=$(LP_SIGNOFF_OUT)=signoff/$(LP_NAME).limits.toml"

.PHONY: lp-power lp-power-selftest

lp-power:
	@mkdir -p $(LP_POWER_DIR)
	$(LP_POWER) --out $(LP_POWER_DIR)/power.txt --detail $(LP_POWER_DIR)/detail.txt --levers $(LP_POWER_DIR)/levers.txt

# An SRAM Liberty without its clock energy must stop the split.
lp-power-selftest: lp-power
	sed '/^ *pin(clk)/,/^    }/{/values/d}' $(LP_POWER_LIB)/fakeram_256x128.lib > $(LP_POWER_DIR)/no_clock_energy.lib
	@! cmp -s $(LP_POWER_LIB)/fakeram_256x128.lib $(LP_POWER_DIR)/no_clock_energy.lib
	@if $(LP_POWER) --out $(LP_POWER_DIR)/selftest.txt --levers $(LP_POWER_DIR)/selftest_levers.txt \
	        --liberty $(LP_POWER_DIR)/no_clock_energy.lib --liberty $(LP_POWER_LIB)/fakeram7_64x256.lib \
	        > $(LP_POWER_DIR)/selftest_energy.log 2>&1; then \
	    echo "$@: a Liberty without the clock energy passed"; exit 1; \
	fi
	@grep "FAIL .*fakeram_256x128 gives no clock energy" $(LP_POWER_DIR)/selftest_energy.log
