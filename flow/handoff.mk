# ==============================================================================
# handoff.mk    Hand-off views for shader-core integration
# ==============================================================================

HANDOFF_DIR      := build/handoff
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_LOGS     := $(HANDOFF_DIR)/logs
HANDOFF_NAME     := $(HANDOFF_DIR)/sueca_dsr
HANDOFF_RUN       = $(PNR) -threads $(TOOL_THREADS) -exit
PYTHON           ?= python3

# The layout's files are named by their absolute path, which no rule of the
# layout makes, so a hand-off reads the signed-off layout and never starts
# the flow again. A missing file stops make with "No rule to make target".
HANDOFF_FROM     := $(abspath $(or $(LAYOUT_DIR),build/layout))

HANDOFF_VIEWS    := $(addprefix $(HANDOFF_NAME),.gds .lef _ss.lib _ff.lib .v .spef \
                        _func.sdc _shift.sdc _pins.txt)

HANDOFF_CORNER_ss := slow
HANDOFF_CORNER_ff := fast

.PHONY: handoff check-handoff check-handoff-selftest

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

$(HANDOFF_NAME).gds: $(HANDOFF_FROM)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_NAME).v: $(HANDOFF_FROM)/final.v
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of RC rules, so one SPEF serves both corners.
$(HANDOFF_NAME).spef: $(HANDOFF_FROM)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_NAME)_%.sdc: constraints/sueca_dsr_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Abstract and pin order
# ------------------------------------------------------------------------------

$(HANDOFF_NAME).lef: $(HANDOFF_FROM)/final.odb flow/handoff_abstract.tcl flow/settings.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_LEF=$@ $(HANDOFF_RUN) flow/handoff_abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 || \
	    { tail -n 30 $(HANDOFF_LOGS)/abstract.log; rm -f $@; exit 1; }

$(HANDOFF_NAME)_pins.txt: $(HANDOFF_FROM)/final.def flow/handoff_pins.py
	@mkdir -p $(@D)
	$(PYTHON) -B flow/handoff_pins.py --def $< --out $@

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# The models are written from a copy of the functional constraints without
# the driving cell, which the model would count into every arc through the
# clock port.
$(HANDOFF_WORK)/model_func.sdc: constraints/sueca_dsr_func.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -n set_driving_cell $@

# Each corner is written in a session of its own, with only its libraries.
$(HANDOFF_NAME)_%.lib: $(HANDOFF_FROM)/final.odb $(HANDOFF_FROM)/final.spef $(HANDOFF_WORK)/model_func.sdc \
                       flow/handoff_model.tcl flow/settings.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_CORNER=$(HANDOFF_CORNER_$*) HANDOFF_LIB=$@ HANDOFF_SDC=$(HANDOFF_WORK)/model_func.sdc \
	    $(HANDOFF_RUN) flow/handoff_model.tcl > $(HANDOFF_LOGS)/model_$*.log 2>&1 || \
	    { tail -n 30 $(HANDOFF_LOGS)/model_$*.log; rm -f $@; exit 1; }

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# The check reads what is built and starts no view.
HANDOFF_CHECK     = $(PYTHON) -B scripts/check_handoff.py --top sueca_dsr --def $(HANDOFF_FROM)/final.def \
                        --liberty $(HANDOFF_NAME)_ss.lib $(HANDOFF_NAME)_ff.lib --netlist $(HANDOFF_NAME).v \
                        --other $(filter-out %.lef %.lib %.v %_pins.txt,$(HANDOFF_VIEWS))

check-handoff:
	$(HANDOFF_CHECK) --lef $(HANDOFF_NAME).lef --pins $(HANDOFF_NAME)_pins.txt

# One copy of the LEF lacks res_credit, and the pin order file is named
# where there is none. The check must fail on each with that finding.
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest

check-handoff-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)
	awk '/^ *PIN res_credit$$/ { skip = 1 } !skip { print } /^ *END res_credit$$/ { skip = 0 }' \
	    $(HANDOFF_NAME).lef > $(HANDOFF_SELFTEST)/sueca_dsr.lef
	@if $(HANDOFF_CHECK) --lef $(HANDOFF_SELFTEST)/sueca_dsr.lef --pins $(HANDOFF_NAME)_pins.txt \
	        > $(HANDOFF_SELFTEST)/removed_pin.log 2>&1; then \
	    echo "$@: the check passed a LEF without res_credit"; exit 1; \
	fi
	@grep "FAIL LEF lacks 1 of .* pins: res_credit$$" $(HANDOFF_SELFTEST)/removed_pin.log || \
	    { cat $(HANDOFF_SELFTEST)/removed_pin.log; echo "$@: wrong failure"; exit 1; }
	@if $(HANDOFF_CHECK) --lef $(HANDOFF_NAME).lef --pins $(HANDOFF_SELFTEST)/absent_pins.txt \
	        > $(HANDOFF_SELFTEST)/missing_file.log 2>&1; then \
	    echo "$@: the check passed without a pin order file"; exit 1; \
	fi
	@grep "FAIL .*absent_pins.txt is missing$$" $(HANDOFF_SELFTEST)/missing_file.log || \
	    { cat $(HANDOFF_SELFTEST)/missing_file.log; echo "$@: wrong failure"; exit 1; }
	@rm -f $(HANDOFF_SELFTEST)/sueca_dsr.lef
	@echo "$@: both faults found"
