# ==============================================================================
# layout.mk    Layout stages through detailed placement
# ==============================================================================

LAYOUT_DIR      := build/layout
LAYOUT_NETLIST  ?= build/synth/sueca_dsr.v
LAYOUT_SDC      ?= constraints/sueca_dsr_func.sdc
LAYOUT_VIEWER   ?= openroad
LAYOUT_GRADE    ?=
LAYOUT_GRADE_SETTINGS := $(if $(LAYOUT_GRADE),flow/grade_$(LAYOUT_GRADE).tcl)
PYTHON          ?= python3

LAYOUT_THREADS  := 4
LAYOUT_STAMPS   := $(LAYOUT_DIR)/stamps
LAYOUT_LOGS     := $(LAYOUT_DIR)/logs

# The thread count is fixed, so that a rerun gives the same placement.
LAYOUT_RUN       = $(PNR) -threads $(LAYOUT_THREADS) -exit

# The check of the placed design reads the committed functional constraints
# of the build, and those that they source.
CHECK_FUNC_SDC  ?= constraints/sueca_dsr_func.sdc

# The checks of the floorplan and of the built layout read these settings, in
# order. A build whose outline differs from release 1.0's names its own.
CHECK_SETTINGS  ?= flow/settings.tcl

export LAYOUT_NETLIST LAYOUT_SDC LAYOUT_GRADE CHECK_FUNC_SDC

.PHONY: layout layout-floorplan layout-place layout-picture layout-check layout-clean \
        check-floorplan check-floorplan-selftest check-placed check-placed-selftest

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the checksum of its files changes, so a file
# that is written again with the same content reruns no stage.
define content_stamp
$(LAYOUT_STAMPS)/$(1).md5: $(2)
	@mkdir -p $$(@D)
	@md5sum $$^ | cmp -s - $$@ || md5sum $$^ > $$@
endef

LAYOUT_SCRIPTS := floorplan scan_swap taps spares power_grid place_global scan_stitch \
                  place_detail report_placed placed_netlist check_placed

$(eval $(call content_stamp,netlist,$(LAYOUT_NETLIST)))
$(eval $(call content_stamp,sdc,$(LAYOUT_SDC)))
$(eval $(call content_stamp,func_sdc,$(sort $(CHECK_FUNC_SDC) constraints/sueca_dsr_func.sdc)))
$(eval $(call content_stamp,shift_sdc,constraints/sueca_dsr_shift.sdc))
$(eval $(call content_stamp,settings,flow/settings.tcl $(LAYOUT_GRADE_SETTINGS)))
$(eval $(call content_stamp,common,flow/common.tcl))
$(foreach script,$(LAYOUT_SCRIPTS) picture,$(eval $(call content_stamp,$(script),flow/$(script).tcl)))

layout_stamps = $(foreach name,common settings $(1),$(LAYOUT_STAMPS)/$(name).md5)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own. The
# log keeps the whole output, and times.txt the wall time of each run.
define layout_stage
	@mkdir -p $(LAYOUT_LOGS)
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	$(LAYOUT_RUN) flow/$(1).tcl > $(LAYOUT_LOGS)/$(1).log 2>&1 || \
	    { tail -n 30 $(LAYOUT_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_LOGS)/times.txt
endef

$(LAYOUT_DIR)/1_floorplan.odb: $(call layout_stamps,floorplan netlist)
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/2_scan_swap.odb: $(LAYOUT_DIR)/1_floorplan.odb $(call layout_stamps,scan_swap)
	$(call layout_stage,scan_swap)

# A base of spare cells (make's LAYOUT_SPARES = 1) gets its clusters once
# the taps stand. The taps' own database is kept apart, and the one with the
# spares takes its name, which the stages after it read.
LAYOUT_SPARES ?=

$(LAYOUT_DIR)/3_taps.odb: $(LAYOUT_DIR)/2_scan_swap.odb $(call layout_stamps,taps $(if $(LAYOUT_SPARES),spares))
	$(call layout_stage,taps)
ifneq ($(LAYOUT_SPARES),)
	mv $@ $(LAYOUT_DIR)/3_taps_bare.odb
	$(call layout_stage,spares)
endif

$(LAYOUT_DIR)/4_power_grid.odb: $(LAYOUT_DIR)/3_taps.odb $(call layout_stamps,power_grid)
	$(call layout_stage,power_grid)

$(LAYOUT_DIR)/power_sources.toml: $(LAYOUT_DIR)/4_power_grid.odb ;

$(LAYOUT_DIR)/5_place_global.odb: $(LAYOUT_DIR)/4_power_grid.odb $(call layout_stamps,place_global sdc)
	$(call layout_stage,place_global)

$(LAYOUT_DIR)/6_scan_stitch.odb: $(LAYOUT_DIR)/5_place_global.odb $(call layout_stamps,scan_stitch sdc)
	$(call layout_stage,scan_stitch)

$(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/6_scan_stitch.odb ;

$(LAYOUT_DIR)/7_place_detail.odb: $(LAYOUT_DIR)/6_scan_stitch.odb $(call layout_stamps,place_detail sdc)
	$(call layout_stage,place_detail)

$(LAYOUT_DIR)/placed.def: $(LAYOUT_DIR)/7_place_detail.odb ;

$(LAYOUT_DIR)/reports/placed_summary.rpt: $(LAYOUT_DIR)/7_place_detail.odb $(call layout_stamps,report_placed sdc)
	$(call layout_stage,report_placed)

$(LAYOUT_DIR)/placed.v: $(LAYOUT_DIR)/7_place_detail.odb $(call layout_stamps,placed_netlist)
	$(call layout_stage,placed_netlist)

# The check reads both committed modes, not the copy that synthesis used.
$(LAYOUT_DIR)/reports/check_placed.rpt: $(LAYOUT_DIR)/7_place_detail.odb \
        $(call layout_stamps,check_placed func_sdc shift_sdc)
	$(call layout_stage,check_placed)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

$(LAYOUT_DIR)/layout_placed.png: $(LAYOUT_DIR)/placed.def $(call layout_stamps,picture)
	@mkdir -p $(LAYOUT_LOGS)
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -exit flow/picture.tcl \
	    > $(LAYOUT_LOGS)/picture.log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/picture.log; exit 1; }

doc/layout_placed.png: $(LAYOUT_DIR)/layout_placed.png
	cp $< $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

layout-floorplan: $(LAYOUT_DIR)/4_power_grid.odb

layout-place: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/power_sources.toml \
              $(LAYOUT_DIR)/reports/placed_summary.rpt $(LAYOUT_DIR)/placed.v

layout-picture: $(LAYOUT_DIR)/layout_placed.png

layout: layout-place layout-picture check-floorplan check-placed

layout-check: check-placed check-floorplan

check-floorplan: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/scan_chains.txt
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/placed.def \
	    --settings $(CHECK_SETTINGS) --chains $(LAYOUT_DIR)/scan_chains.txt

# The small case must pass, and its copy with a result pin on the west edge
# must fail for exactly that reason.
FLOORPLAN_CASE = --settings tests/cases/floorplan_small.tcl --chains tests/cases/floorplan_small_chains.txt

check-floorplan-selftest:
	@mkdir -p $(LAYOUT_LOGS)
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_small.def $(FLOORPLAN_CASE)
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_res_west.def $(FLOORPLAN_CASE) \
	        > $(LAYOUT_LOGS)/selftest.log 2>&1; then \
	    echo "check-floorplan-selftest: the west pin was accepted"; exit 1; \
	fi
	@grep -q "FAIL pin res_valid is on the west edge" $(LAYOUT_LOGS)/selftest.log || \
	    { cat $(LAYOUT_LOGS)/selftest.log; echo "check-floorplan-selftest: wrong failure"; exit 1; }
	@echo "check-floorplan-selftest: the west pin is refused"

check-placed: $(LAYOUT_DIR)/reports/check_placed.rpt

# Each faulty copy of the placed design must fail its own check and no other.
check-placed-selftest: $(LAYOUT_DIR)/reports/check_placed.rpt
	LAYOUT_RUN="$(LAYOUT_RUN)" CHECK_CASE_DIR=$(LAYOUT_DIR)/selftest scripts/check_placed_selftest.sh

layout-clean:
	rm -rf $(LAYOUT_DIR)
