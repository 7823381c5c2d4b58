# ==============================================================================
# grade.mk    The 1.1 GHz grade of the release 1.1 block
# ==============================================================================

# The grade is the patched copy of release 1.1 built anew by the flow of
# release 1.0, in a folder of its own. Its constraints and layout settings
# name only what differs from the 1.0 GHz block.

GRADE             := 1100
GRADE_NAME        := sueca_dsr_$(GRADE)
GRADE_DIR         := build/grade
GRADE_SDC         := constraints/sueca_dsr_$(GRADE)_func.sdc
GRADE_SYNTH_DIR   := $(GRADE_DIR)/synth
GRADE_NETLIST     := $(GRADE_SYNTH_DIR)/sueca_dsr.v
GRADE_LAYOUT      := $(GRADE_DIR)/layout
GRADE_DESIGN      := $(GRADE_DIR)/design.json

# The period stands in the grade's constraints alone.
GRADE_PERIOD_PS   := $(shell sed -n 's/^set core_period *\([0-9.]*\) *$$/\1/p' $(GRADE_SDC))
GRADE_PERIOD_NS   := $(shell awk 'BEGIN { print $(or $(GRADE_PERIOD_PS),0) / 1000 }')

GRADE_SYNTH_MAKE   = $(MAKE) --no-print-directory SYNTH_DIR=$(GRADE_SYNTH_DIR) SYNTH_RTL=$(ECO_SRC)/rtl \
                         SYNTH_CONSTRAINTS="$(GRADE_SDC) constraints/sueca_dsr_func.sdc"
GRADE_MAKE         = $(MAKE) --no-print-directory LAYOUT_GRADE=$(GRADE) LAYOUT_DIR=$(GRADE_LAYOUT) \
                         LAYOUT_NETLIST=$(GRADE_NETLIST) LAYOUT_SDC=$(GRADE_SYNTH_DIR)/sueca_dsr.sdc \
                         CHECK_FUNC_SDC=$(GRADE_SDC)

.PHONY: grade-design grade-synth grade-place grade-layout grade-equivalence

# ------------------------------------------------------------------------------
# Design description
# ------------------------------------------------------------------------------

# The patched copy's description with the grade's clock and constraints
$(GRADE_DESIGN): $(ECO_DESIGN) scripts/grade_design.py $(GRADE_SDC)
	@test -n "$(GRADE_PERIOD_PS)" || { echo "$@: $(GRADE_SDC) sets no core_period"; exit 1; }
	@mkdir -p $(@D)
	$(PYTHON) -B scripts/grade_design.py --design $(ECO_DESIGN) --clock core_clk=$(GRADE_PERIOD_NS) \
	    --sdc $(GRADE_SDC) constraints/sueca_dsr_shift.sdc --out $@

grade-design: $(GRADE_DESIGN)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

grade-synth: $(ECO_DESIGN)
	@$(GRADE_SYNTH_MAKE) synth

# The placed netlist against the patched RTL, guided by the grade's own
# synthesis
grade-equivalence:
	@$(GRADE_SYNTH_MAKE) equivalence EQUIV_NETLIST=$(GRADE_LAYOUT)/placed.v EQUIV_DIR=$(GRADE_DIR)/equivalence

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The make of the layout runs in the grade's folder, so that the stages of
# release 1.0 and of the grade never stand for one another.
ifneq ($(LAYOUT_GRADE),$(GRADE))

# The grade's north and east pins come from the placed release 1.0.
grade-place: grade-synth $(LAYOUT_DIR)/placed.def
	@$(GRADE_MAKE) layout

# The routed picture is committed as doc/layout_grade.png.
grade-layout: grade-place
	@$(GRADE_MAKE) layout-gds layout-reports $(GRADE_LAYOUT)/layout_routed.png
	@cmp -s $(GRADE_LAYOUT)/layout_routed.png doc/layout_grade.png || cp $(GRADE_LAYOUT)/layout_routed.png doc/layout_grade.png

endif

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The own checks of release 1.0 run on the grade's folder, with the grade's
# configuration and constraints.
GRADE_SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
GRADE_SIGNOFF_OUT    := build/signoff/grade
GRADE_OWN_DIR        := $(GRADE_DIR)/own
GRADE_CHECK_MAKE      = $(GRADE_MAKE) SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) \
                            OWN_DIR=$(GRADE_OWN_DIR) SIM_CHECK_DIR=$(GRADE_DIR)/sim_checks \
                            EXCEPTIONS_FUNC_SDC=$(GRADE_SDC) EXCEPTIONS_SELFTEST_DIR=$(GRADE_DIR)/exceptions_selftest

.PHONY: grade-checks grade-signoff grade-signoff-selftest

grade-checks:
	@$(GRADE_CHECK_MAKE) signoff-checks VERDICT_ROW=$(VERDICT_ROW)

grade-signoff-selftest:
	@$(GRADE_CHECK_MAKE) signoff-selftest

# The grade is rebuilt as far as anything has changed, then judged.
grade-signoff: grade-layout $(GRADE_DESIGN)
	$(call signoff_and_checks,grade,$(GRADE_SIGNOFF_CONFIG),$(GRADE_SIGNOFF_OUT),$(GRADE_OWN_DIR))

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# The views of the grade are written by the rules of release 1.0 from the
# grade's folder and constraints, with a manifest of their own. The manifest
# names the last commit that changed a file that the grade is built from.
GRADE_HANDOFF_DIR    := $(GRADE_DIR)/handoff
GRADE_HANDOFF_RECORD := runs/handoff_manifest_1_2.txt
GRADE_LAYOUT_INPUTS   = $(HANDOFF_LAYOUT_INPUTS) eco/stall_counters_rtl.patch scripts/eco_design.py flow/stall_eco.mk \
                        flow/grade.mk flow/grade_$(GRADE).tcl $(GRADE_SDC) scripts/grade_design.py
GRADE_HANDOFF_MAKE    = $(GRADE_MAKE) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) HANDOFF_WORK=$(GRADE_DIR)/handoff_work \
                            HANDOFF_RECORD=$(GRADE_HANDOFF_RECORD) HANDOFF_SDC_func=$(GRADE_SDC) \
                            HANDOFF_LAYOUT_INPUTS='$(GRADE_LAYOUT_INPUTS)'

# The grade replaces the 1.0 GHz block without change at the top, so its
# abstract's pins and its pin order must equal those of release 1.0.
# $(call same_pins,HANDOFF_FOLDER) compares a build's pin order with release
# 1.0's; the abstract to compare follows as --lef.
same_pins = $(PYTHON) -B scripts/check_same_pins.py --reference-lef $(HANDOFF_NAME).lef \
                --reference-pins $(HANDOFF_NAME)_pins.txt --pins $(1)/sueca_dsr_pins.txt

# The hand-off checks' own faults, and an abstract whose res_credit pin is
# moved by one track, which the pin comparison must refuse.
# $(call same_pins_selftest,HANDOFF_FOLDER,WORK_FOLDER)
define same_pins_selftest
	@mkdir -p $(2)
	awk '/^ *PIN res_credit$$/ { pin = 1 } pin && /RECT/ && !done { $$2 = sprintf("%.3f", $$2 + 0.144); $$4 = sprintf("%.3f", $$4 + 0.144); done = 1 } \
	     { print } /^ *END res_credit$$/ { pin = 0 }' $(1)/sueca_dsr.lef > $(2)/moved_pin.lef
	@! cmp -s $(1)/sueca_dsr.lef $(2)/moved_pin.lef
	@if $(call same_pins,$(1)) --lef $(2)/moved_pin.lef > $(2)/moved_pin.log 2>&1; then \
	    cat $(2)/moved_pin.log; echo "$@: a moved pin passed"; exit 1; \
	fi
	@grep "FAIL pin res_credit differs" $(2)/moved_pin.log
endef

# $(call pinned_handoff_rules,BUILD,PREFIX) gives a build that replaces
# release 1.0 at the top its hand-off targets, from its PREFIX_HANDOFF_MAKE,
# PREFIX_HANDOFF_DIR and PREFIX_DIR. Its checks add the pins against those
# of release 1.0.
define pinned_handoff_rules
.PHONY: $(1)-handoff $(1)-handoff-record $(1)-check-handoff $(1)-check-handoff-selftest

$(1)-handoff:
	@$$($(2)_HANDOFF_MAKE) handoff

$(1)-handoff-record:
	@$$($(2)_HANDOFF_MAKE) handoff-record

$(1)-check-handoff:
	@$$($(2)_HANDOFF_MAKE) check-handoff
	$$(call same_pins,$$($(2)_HANDOFF_DIR)) --lef $$($(2)_HANDOFF_DIR)/sueca_dsr.lef

$(1)-check-handoff-selftest:
	@$$($(2)_HANDOFF_MAKE) check-handoff-selftest
	$$(call same_pins_selftest,$$($(2)_HANDOFF_DIR),$$($(2)_DIR)/handoff_work/selftest_pins)
endef

$(eval $(call pinned_handoff_rules,grade,GRADE))

# ------------------------------------------------------------------------------
# Timing classes, power and drop
# ------------------------------------------------------------------------------

# Setup endpoints by path class at SS with the grade's constraints: on the
# routed release 1.1 with the sign-off's parasitics (where the grade began),
# and on the grade's own layout. Each session reads one layout.
GRADE_CLASSES_RUN = $(PNR) -threads 4 -exit scripts/timing_classes.tcl

# $(call grade_classes,FOLDER,DEF,SPEF,SLACK_BOUND,LABEL)
define grade_classes
	@for file in $(2) $(3); do test -s $$file || { echo "$@: $$file is not built"; exit 1; }; done
	@mkdir -p $(1)
	CLASSES_DEF=$(2) CLASSES_SPEF=$(3) CLASSES_SDC=$(GRADE_SDC) CLASSES_OUT=$(1) CLASSES_SLACK_MAX=$(4) \
	    $(GRADE_CLASSES_RUN) > $(1)/run.log 2>&1 || { tail -n 20 $(1)/run.log; exit 1; }
	$(PYTHON) -B scripts/timing_classes.py --json $(1)/failing.json --report $(1)/failing.rpt \
	    --slack-max $(4) --label "$(5)" --out $(1)/classes.txt
endef

.PHONY: grade-baseline grade-classes grade-power grade-power-selftest

grade-baseline:
	$(call grade_classes,$(GRADE_DIR)/baseline,$(ECO_LAYOUT)/final.def,$(ECO_SIGNOFF_OUT)/parasitics/SS.spef,0,release 1.1 at 909 ps)

grade-classes:
	$(call grade_classes,$(GRADE_DIR)/classes,$(GRADE_LAYOUT)/final.def,$(GRADE_SIGNOFF_OUT)/parasitics/SS.spef,30,the grade)

# The sign-off gives each run's total power and drop. The instance powers of
# the two workload runs, which have the same waves and ring period, are read
# beside each other for what the totals do not show: the power of the SRAMs,
# the clock tree and each kind of cell, the leakage by threshold voltage and
# the energy per wave. Each sum must equal the sign-off's own total.
GRADE_POWER_DIR  := $(GRADE_DIR)/power
GRADE_POWER      = $(PYTHON) -B scripts/power_split.py \
                       --run "1.1=$(ECO_SIGNOFF_OUT)=signoff/sueca_dsr.limits.toml" \
                       --run "grade=$(GRADE_SIGNOFF_OUT)=signoff/$(GRADE_NAME).limits.toml"

grade-power:
	@mkdir -p $(GRADE_POWER_DIR)
	$(GRADE_POWER) --out $(GRADE_POWER_DIR)/power.txt --json $(GRADE_POWER_DIR)/power.json

# Release 1.1 read with the grade's stated SRAM power no longer sums to the
# sign-off's own total.
grade-power-selftest: grade-power
	@if $(PYTHON) -B scripts/power_split.py --run "1.1=$(ECO_SIGNOFF_OUT)=signoff/$(GRADE_NAME).limits.toml" \
	        --out $(GRADE_POWER_DIR)/selftest.txt > $(GRADE_POWER_DIR)/selftest_sum.log 2>&1; then \
	    echo "$@: a wrong SRAM power passed"; exit 1; \
	fi
	@grep "FAIL .* differs from the sign-off's" $(GRADE_POWER_DIR)/selftest_sum.log
