# ==============================================================================
# handoff.mk    Hand-off views for shader-core integration
# ==============================================================================

# make handoff writes every view of the signed-off layout into one folder,
# with a manifest. make check-handoff reads them back, and make
# handoff-record copies the manifest into the repository.

HANDOFF_DIR      := build/handoff
HANDOFF_WORK     := build/handoff_work
HANDOFF_LOGS     := $(HANDOFF_WORK)/logs
HANDOFF_STAMPS   := $(HANDOFF_WORK)/stamps
HANDOFF_NAME     := $(HANDOFF_DIR)/sueca_dsr
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.txt
HANDOFF_RECORD   := runs/handoff_manifest.txt
HANDOFF_THREADS  := 4
HANDOFF_RUN       = $(PNR) -threads $(HANDOFF_THREADS) -exit
PYTHON           ?= python3

# The layout's files are named by their absolute path, which no rule of the
# layout makes, so a hand-off reads the signed-off layout and never starts
# the flow again. A missing file stops make with "No rule to make target".
HANDOFF_FROM     := $(abspath $(or $(LAYOUT_DIR),build/layout))

# Models at the corners of the requirements, constraints at every corner
# that the sign-off times. The labels are the kit's corner names.
HANDOFF_MODES         := func shift
HANDOFF_MODEL_CORNERS := ss ff
HANDOFF_SDC_CORNERS   := ss tt ff
HANDOFF_CORNER_ss     := slow
HANDOFF_CORNER_tt     := typical
HANDOFF_CORNER_ff     := fast
HANDOFF_LABEL_ss      := SS
HANDOFF_LABEL_tt      := TT
HANDOFF_LABEL_ff      := FF

# The block's constraints of each mode, and the files that they source
HANDOFF_SDC_func      ?= constraints/sueca_dsr_func.sdc
HANDOFF_SDC_shift     ?= constraints/sueca_dsr_shift.sdc
handoff_sdc_files      = $(sort $(HANDOFF_SDC_$(1)) constraints/sueca_dsr_$(1).sdc)

HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS),\
                      $(HANDOFF_NAME)_$(mode)_$(corner).lib))
HANDOFF_SDCS   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
                      $(HANDOFF_NAME)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS  := $(addprefix $(HANDOFF_NAME),.gds .lef .v .spef _pins.txt) $(HANDOFF_MODELS) $(HANDOFF_SDCS)

# The files that the layout is built from, and those that turn it into the
# views. The manifest names the last commit that changed each set.
HANDOFF_LAYOUT_INPUTS := Makefile tools/tools.mk tools/syn.tcl $(SYNTH_SOURCES) \
                         constraints/sueca_dsr_func.sdc constraints/sueca_dsr_shift.sdc \
                         flow/layout.mk flow/backend.mk flow/settings.tcl flow/common.tcl flow/gds_merge.py \
                         $(foreach script,$(LAYOUT_SCRIPTS) $(BACKEND_SCRIPTS),flow/$(script).tcl)
HANDOFF_VIEW_INPUTS   := flow/handoff.mk flow/handoff_arrival.tcl flow/handoff_sdc.py flow/handoff_model.tcl \
                         flow/final_corner.tcl flow/handoff_abstract.tcl flow/handoff_pins.py

.PHONY: handoff handoff-record check-handoff check-handoff-selftest

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# The views are redone when the content of a layout file changes, not its
# date, like the layout's own stages.
define handoff_stamp
$(HANDOFF_STAMPS)/$(1).md5: $(2)
	@mkdir -p $$(@D)
	@md5sum $$< | cmp -s - $$@ || md5sum $$< > $$@
endef

$(foreach file,odb def v spef gds,$(eval $(call handoff_stamp,final_$(file),$(HANDOFF_FROM)/final.$(file))))
handoff_from = $(foreach file,$(1),$(HANDOFF_STAMPS)/final_$(file).md5)

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

$(HANDOFF_NAME).gds: $(call handoff_from,gds)
	@mkdir -p $(@D)
	cp $(HANDOFF_FROM)/final.gds $@

$(HANDOFF_NAME).v: $(call handoff_from,v)
	@mkdir -p $(@D)
	cp $(HANDOFF_FROM)/final.v $@

# The kit has one set of RC rules, so one SPEF serves every corner.
$(HANDOFF_NAME).spef: $(call handoff_from,spef)
	@mkdir -p $(@D)
	cp $(HANDOFF_FROM)/final.spef $@

# ------------------------------------------------------------------------------
# Abstract and pin order
# ------------------------------------------------------------------------------

$(HANDOFF_NAME).lef: $(call handoff_from,odb) flow/handoff_abstract.tcl flow/settings.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_LEF=$@ $(HANDOFF_RUN) flow/handoff_abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 || \
	    { tail -n 30 $(HANDOFF_LOGS)/abstract.log; rm -f $@; exit 1; }

$(HANDOFF_NAME)_pins.txt: $(call handoff_from,def) flow/handoff_pins.py
	@mkdir -p $(@D)
	$(PYTHON) -B flow/handoff_pins.py --def $(HANDOFF_FROM)/final.def --out $@

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# $(1) mode, $(2) corner. The arrivals are measured with the project's
# constraints, which source the sign-off helper, and the hand-off constraints
# carry them as numbers.
define handoff_sdc_rules
$(HANDOFF_WORK)/arrival_$(1)_$(2).txt: $(call handoff_from,odb spef) $(call handoff_sdc_files,$(1)) \
                                       flow/handoff_arrival.tcl flow/final_corner.tcl flow/settings.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_CORNER=$(HANDOFF_CORNER_$(2)) HANDOFF_PROJECT_SDC=$(HANDOFF_SDC_$(1)) HANDOFF_ARRIVAL=$$@ \
	    $(HANDOFF_RUN) flow/handoff_arrival.tcl > $(HANDOFF_LOGS)/arrival_$(1)_$(2).log 2>&1 || \
	    { tail -n 30 $(HANDOFF_LOGS)/arrival_$(1)_$(2).log; rm -f $$@; exit 1; }

$(HANDOFF_NAME)_$(1)_$(2).sdc: $(HANDOFF_WORK)/arrival_$(1)_$(2).txt $(call handoff_sdc_files,$(1)) flow/handoff_sdc.py
	@mkdir -p $$(@D)
	$(PYTHON) -B flow/handoff_sdc.py --sdc $(HANDOFF_SDC_$(1)) --arrival $$< \
	    --mode $(1) --corner $(HANDOFF_LABEL_$(2)) --out $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
    $(eval $(call handoff_sdc_rules,$(mode),$(corner)))))

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# $(1) mode, $(2) corner. A model is written from its hand-off constraints
# without the driving cell, which the model would count into every arc
# through the clock port, in a session with only its corner's libraries.
define handoff_model_rules
$(HANDOFF_WORK)/model_$(1)_$(2).sdc: $(HANDOFF_NAME)_$(1)_$(2).sdc
	@mkdir -p $$(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@
	@! grep -n set_driving_cell $$@

$(HANDOFF_NAME)_$(1)_$(2).lib: $(call handoff_from,odb spef) $(HANDOFF_WORK)/model_$(1)_$(2).sdc \
                               flow/handoff_model.tcl flow/final_corner.tcl flow/settings.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_CORNER=$(HANDOFF_CORNER_$(2)) HANDOFF_LIB=$$@ HANDOFF_SDC=$(HANDOFF_WORK)/model_$(1)_$(2).sdc \
	    $(HANDOFF_RUN) flow/handoff_model.tcl > $(HANDOFF_LOGS)/model_$(1)_$(2).log 2>&1 || \
	    { tail -n 30 $(HANDOFF_LOGS)/model_$(1)_$(2).log; rm -f $$@; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS),\
    $(eval $(call handoff_model_rules,$(mode),$(corner)))))

# ------------------------------------------------------------------------------
# Bundle and manifest
# ------------------------------------------------------------------------------

HANDOFF_MANIFEST_TOOL = $(PYTHON) -B scripts/handoff_manifest.py
HANDOFF_MANIFEST_ARGS = --folder $(HANDOFF_DIR) --layout-inputs $(HANDOFF_LAYOUT_INPUTS) --view-inputs $(HANDOFF_VIEW_INPUTS)

# The folder holds the views and the manifest alone: anything else in it is
# removed before the manifest is written.
handoff: $(HANDOFF_VIEWS)
	@find $(HANDOFF_DIR) -mindepth 1 $(foreach view,$(HANDOFF_VIEWS),! -path $(view)) -print -exec rm -rf {} +
	$(HANDOFF_MANIFEST_TOOL) write $(HANDOFF_MANIFEST_ARGS)
	@cat $(HANDOFF_MANIFEST)

handoff-record: handoff
	cp $(HANDOFF_MANIFEST) $(HANDOFF_RECORD)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

HANDOFF_CHECK_DIR := $(HANDOFF_WORK)/check

# Pins: the LEF, every model, the netlist, the final DEF and the pin order
# name the same pins with the same directions and layers.
HANDOFF_CHECK_PINS = $(PYTHON) -B scripts/check_handoff.py --top sueca_dsr --def $(HANDOFF_FROM)/final.def \
                         --liberty $(HANDOFF_MODELS) --netlist $(HANDOFF_NAME).v \
                         --other $(HANDOFF_NAME).gds $(HANDOFF_NAME).spef $(HANDOFF_SDCS) $(HANDOFF_MANIFEST)

# A port that does not switch in a mode, beyond those that the mode holds by
# case analysis, with its reason.
HANDOFF_IDLE_func  :=
HANDOFF_IDLE_shift := "ring_clk=with test_mode at 1 the clock mux passes core_clk to the ring domain"

# $(1) mode, $(2) model file. The timer reads the model and lists its arcs.
define handoff_check_model
	@MODEL_LIB=$(2) MODEL_CELL=sueca_dsr MODEL_ARCS=$(HANDOFF_CHECK_DIR)/arcs_$(notdir $(2)).tsv \
	    $(HANDOFF_RUN) scripts/list_model_arcs.tcl > $(HANDOFF_CHECK_DIR)/arcs_$(notdir $(2)).log 2>&1 || \
	    { tail -n 20 $(HANDOFF_CHECK_DIR)/arcs_$(notdir $(2)).log; exit 1; }
	$(PYTHON) -B scripts/check_handoff_models.py --mode $(1) --arcs $(HANDOFF_CHECK_DIR)/arcs_$(notdir $(2)).tsv \
	    --sdc $(HANDOFF_NAME)_$(1)_ss.sdc $(if $(HANDOFF_IDLE_$(1)),--idle $(HANDOFF_IDLE_$(1)))
endef

# $(1) mode, $(2) corner, $(3) constraints, $(4) table. Port slacks of the
# signed-off layout at one corner.
define handoff_port_slacks
	@PORT_SLACK_CORNER=$(HANDOFF_CORNER_$(2)) PORT_SLACK_SDC=$(3) PORT_SLACK_TABLE=$(4) \
	    $(HANDOFF_RUN) scripts/report_port_slacks.tcl > $(4:.tsv=.log) 2>&1 || { tail -n 20 $(4:.tsv=.log); exit 1; }
endef

# $(1) mode, $(2) corner, $(3) hand-off constraints to compare
define handoff_check_sdc
	$(call handoff_port_slacks,$(1),$(2),$(HANDOFF_SDC_$(1)),$(HANDOFF_CHECK_DIR)/slacks_project_$(1)_$(2).tsv)
	$(call handoff_port_slacks,$(1),$(2),$(3),$(HANDOFF_CHECK_DIR)/slacks_handoff_$(1)_$(2).tsv)
	$(PYTHON) -B scripts/check_handoff_sdc.py compare --label "$(1) $(HANDOFF_LABEL_$(2))" \
	    --project $(HANDOFF_CHECK_DIR)/slacks_project_$(1)_$(2).tsv \
	    --handoff $(HANDOFF_CHECK_DIR)/slacks_handoff_$(1)_$(2).tsv \
	    --arrival $(HANDOFF_WORK)/arrival_$(1)_$(2).txt --sdc $(3)
endef

# The check reads what make handoff built and starts no view.
check-handoff:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(HANDOFF_CHECK_PINS) --lef $(HANDOFF_NAME).lef --pins $(HANDOFF_NAME)_pins.txt
	$(PYTHON) -B scripts/check_handoff_sdc.py standalone --folder $(HANDOFF_DIR) $(HANDOFF_SDCS)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS),\
	    $(call handoff_check_model,$(mode),$(HANDOFF_NAME)_$(mode)_$(corner).lib)$(newline)))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	    $(call handoff_check_sdc,$(mode),$(corner),$(HANDOFF_NAME)_$(mode)_$(corner).sdc)$(newline)))
	$(HANDOFF_MANIFEST_TOOL) compare --manifest $(HANDOFF_RECORD) $(HANDOFF_MANIFEST_ARGS)
	@echo "check-handoff: every check passed"

define newline


endef

# Each check is seen to fail once on a bad copy of a view:
#   a LEF without res_credit, and a pin order file that is not there;
#   constraints that source the sign-off helper;
#   the functional model judged as the shift model, where scan_en has no check;
#   constraints whose request inputs get 20 ps more input delay;
#   a manifest with one hash changed.
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest

define handoff_expect_failure
	@if $(1) > $(HANDOFF_SELFTEST)/$(2).log 2>&1; then \
	    cat $(HANDOFF_SELFTEST)/$(2).log; echo "check-handoff-selftest: $(2): the check passed"; exit 1; \
	fi
	@grep -E -- $(3) $(HANDOFF_SELFTEST)/$(2).log || \
	    { cat $(HANDOFF_SELFTEST)/$(2).log; echo "check-handoff-selftest: $(2): wrong failure"; exit 1; }
endef

check-handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)/views
	awk '/^ *PIN res_credit$$/ { skip = 1 } !skip { print } /^ *END res_credit$$/ { skip = 0 }' \
	    $(HANDOFF_NAME).lef > $(HANDOFF_SELFTEST)/sueca_dsr.lef
	$(call handoff_expect_failure,$(HANDOFF_CHECK_PINS) --lef $(HANDOFF_SELFTEST)/sueca_dsr.lef \
	    --pins $(HANDOFF_NAME)_pins.txt,removed_pin,"FAIL LEF lacks 1 of .* pins: res_credit$$")
	$(call handoff_expect_failure,$(HANDOFF_CHECK_PINS) --lef $(HANDOFF_NAME).lef \
	    --pins $(HANDOFF_SELFTEST)/absent_pins.txt,missing_file,"FAIL .*absent_pins.txt is missing$$")
	{ cat $(HANDOFF_NAME)_func_ss.sdc; echo "source /opt/signoff/sdc.tcl"; } > $(HANDOFF_SELFTEST)/views/sueca_dsr_func_ss.sdc
	$(call handoff_expect_failure,$(PYTHON) -B scripts/check_handoff_sdc.py standalone \
	    --folder $(HANDOFF_SELFTEST)/views $(HANDOFF_SELFTEST)/views/sueca_dsr_func_ss.sdc,sourced_helper,\
	    "FAIL sueca_dsr_func_ss.sdc:[0-9]+: 'source' reads outside")
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@MODEL_LIB=$(HANDOFF_NAME)_func_ss.lib MODEL_CELL=sueca_dsr MODEL_ARCS=$(HANDOFF_SELFTEST)/arcs_func_ss.tsv \
	    $(HANDOFF_RUN) scripts/list_model_arcs.tcl > $(HANDOFF_SELFTEST)/arcs_func_ss.log 2>&1
	$(call handoff_expect_failure,$(PYTHON) -B scripts/check_handoff_models.py --mode shift \
	    --arcs $(HANDOFF_SELFTEST)/arcs_func_ss.tsv --sdc $(HANDOFF_NAME)_shift_ss.sdc --idle $(HANDOFF_IDLE_shift),func_as_shift,\
	    "FAIL shift: input scan_en has no check and no arc$$")
	awk '/^set_input_delay -clock core_clk -max [0-9.]+ \$$request_inputs$$/ { $$5 = $$5 + 20 } { print }' \
	    $(HANDOFF_NAME)_func_ss.sdc > $(HANDOFF_SELFTEST)/late_requests.sdc
	@! cmp -s $(HANDOFF_NAME)_func_ss.sdc $(HANDOFF_SELFTEST)/late_requests.sdc
	$(call handoff_port_slacks,func,ss,$(HANDOFF_SELFTEST)/late_requests.sdc,$(HANDOFF_SELFTEST)/slacks_late.tsv)
	$(call handoff_port_slacks,func,ss,$(HANDOFF_SDC_func),$(HANDOFF_SELFTEST)/slacks_project.tsv)
	$(call handoff_expect_failure,$(PYTHON) -B scripts/check_handoff_sdc.py compare --label "func SS" \
	    --project $(HANDOFF_SELFTEST)/slacks_project.tsv --handoff $(HANDOFF_SELFTEST)/slacks_late.tsv \
	    --arrival $(HANDOFF_WORK)/arrival_func_ss.txt --sdc $(HANDOFF_SELFTEST)/late_requests.sdc,late_requests,\
	    "FAIL func SS: input req_valid setup: ")
	awk '$$1 == "sueca_dsr.lef" { $$3 = (substr($$3, 1, 1) == "0" ? "1" : "0") substr($$3, 2) } { print }' $(HANDOFF_RECORD) > $(HANDOFF_SELFTEST)/manifest.txt
	@! cmp -s $(HANDOFF_RECORD) $(HANDOFF_SELFTEST)/manifest.txt
	$(call handoff_expect_failure,$(HANDOFF_MANIFEST_TOOL) compare --manifest $(HANDOFF_SELFTEST)/manifest.txt \
	    $(HANDOFF_MANIFEST_ARGS),changed_hash,"FAIL sueca_dsr.lef: manifest ")
	@echo "check-handoff-selftest: every fault found"
