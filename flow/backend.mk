# ==============================================================================
# backend.mk    Clock tree, routing and GDS stages
# ==============================================================================

KLAYOUT          ?= klayout

# The routing stages run on eight threads. The count is fixed, so that a
# rerun gives the same tree and wires.
BACKEND_THREADS  := 8
BACKEND_RUN       = $(PNR) -threads $(BACKEND_THREADS) -exit

BACKEND_SCRIPTS  := clock_tree clock_plan macro_gates scan_order tree_repair global_route detail_route eco \
                    report_final picture_routed
CLOCK_SLEW_RUNS  := $(foreach corner,slow typical fast,$(foreach mode,func shift,$(corner)_$(mode)))

.PHONY: backend layout-tree layout-route layout-eco layout-gds layout-reports \
        check-clock-slew check-clock-slew-selftest

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

$(foreach script,$(BACKEND_SCRIPTS),$(eval $(call content_stamp,$(script),flow/$(script).tcl)))
$(eval $(call content_stamp,shift_constraints,constraints/sueca_dsr_shift.sdc))
$(eval $(call content_stamp,gds_merge,flow/gds_merge.py))
$(eval $(call content_stamp,check_clock_slew,scripts/check_clock_slew.tcl))

# The ECO reads sign-off's parasitics only when a folder of them is named,
# as in 'make backend ECO_SPEF_DIR=build/signoff/full/parasitics'. A plain
# make then rebuilds the layout from committed files alone.
ECO_SPEF_DIR ?=
ECO_SPEF     := $(if $(ECO_SPEF_DIR),$(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef)
export ECO_SPEF_DIR
$(foreach spef,$(ECO_SPEF),$(eval $(call content_stamp,$(notdir $(spef)),$(spef))))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

define backend_stage
	@mkdir -p $(LAYOUT_LOGS)
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	$(BACKEND_RUN) flow/$(1).tcl > $(LAYOUT_LOGS)/$(1).log 2>&1 || \
	    { tail -n 30 $(LAYOUT_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_LOGS)/times.txt
endef

# A design whose SRAM wrappers hold clock gates (make's LAYOUT_MACRO_GATES = 1)
# gets them between the taps and the macros once the tree stands. The tree's
# own database is kept apart, and the gated one takes the tree's name, which
# the stages after it read.
LAYOUT_MACRO_GATES ?=

$(LAYOUT_DIR)/8_clock_tree.odb: $(LAYOUT_DIR)/7_place_detail.odb \
                                 $(call layout_stamps,clock_tree clock_plan sdc $(if $(LAYOUT_MACRO_GATES),macro_gates))
	$(call backend_stage,clock_tree)
ifneq ($(LAYOUT_MACRO_GATES),)
	mv $@ $(LAYOUT_DIR)/8_clock_tree_ungated.odb
	$(call backend_stage,macro_gates)
endif

$(LAYOUT_DIR)/9_scan_order.odb: $(LAYOUT_DIR)/8_clock_tree.odb $(call layout_stamps,scan_order)
	$(call backend_stage,scan_order)

$(LAYOUT_DIR)/scan_chains_ordered.txt: $(LAYOUT_DIR)/9_scan_order.odb ;

$(LAYOUT_DIR)/10_tree_repair.odb: $(LAYOUT_DIR)/9_scan_order.odb \
                                   $(call layout_stamps,tree_repair sdc shift_constraints)
	$(call backend_stage,tree_repair)

$(LAYOUT_DIR)/11_global_route.odb: $(LAYOUT_DIR)/10_tree_repair.odb \
                                    $(call layout_stamps,global_route sdc shift_constraints)
	$(call backend_stage,global_route)

$(LAYOUT_DIR)/12_detail_route.odb: $(LAYOUT_DIR)/11_global_route.odb \
                                    $(call layout_stamps,detail_route sdc shift_constraints)
	$(call backend_stage,detail_route)

$(LAYOUT_DIR)/12_detail_route.spef: $(LAYOUT_DIR)/12_detail_route.odb ;

$(LAYOUT_DIR)/13_eco.odb: $(LAYOUT_DIR)/12_detail_route.odb $(LAYOUT_DIR)/12_detail_route.spef \
                          $(call layout_stamps,eco sdc shift_constraints $(notdir $(ECO_SPEF)))
	$(call backend_stage,eco)

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/13_eco.odb ;

$(LAYOUT_DIR)/reports/final_summary.rpt: $(LAYOUT_DIR)/final.odb \
                                          $(call layout_stamps,report_final sdc shift_constraints)
	$(call backend_stage,report_final)

$(LAYOUT_DIR)/final.spef: $(LAYOUT_DIR)/reports/final_summary.rpt ;

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def $(call layout_stamps,gds_merge)
	@mkdir -p $(LAYOUT_LOGS)
	@echo "layout: gds_merge"
	@start=$$(date +%s); \
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$< -rd gds_file=$@ \
	    > $(LAYOUT_LOGS)/gds_merge.log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/gds_merge.log; exit 1; }; \
	echo "gds_merge $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_LOGS)/times.txt

$(LAYOUT_DIR)/layout_routed.png: $(LAYOUT_DIR)/final.def $(call layout_stamps,picture_routed)
	@mkdir -p $(LAYOUT_LOGS)
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -exit flow/picture_routed.tcl \
	    > $(LAYOUT_LOGS)/picture_routed.log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/picture_routed.log; exit 1; }

doc/layout.png: $(LAYOUT_DIR)/layout_routed.png
	cp $< $@

# ------------------------------------------------------------------------------
# Sign-off inputs
# ------------------------------------------------------------------------------

# The static drop sources come from the power grid stage. Sign-off reads a
# committed copy, which this rule renews, because CI has no layout.
SIGNOFF_SOURCES := signoff/sueca_dsr.sources.toml

$(SIGNOFF_SOURCES): $(LAYOUT_DIR)/power_sources.toml
	{ echo "# =============================================================================="; \
	  echo "# $(notdir $@)    Static drop sources of the power grid"; \
	  echo "# =============================================================================="; \
	  echo ""; \
	  echo "# Written by make from $<,"; \
	  echo "# which flow/power_grid.tcl generates."; \
	  echo ""; \
	  sed -n '/^\[power\]/,$$p' $<; } > $@

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

# One session for each corner and mode, as sign-off times them. A pin over
# the limit fails the target.
$(LAYOUT_DIR)/reports/clock_slew_%.rpt: $(LAYOUT_DIR)/final.spef \
                                        $(call layout_stamps,check_clock_slew sdc shift_constraints)
	@CLOCK_SLEW_CORNER=$(word 1,$(subst _, ,$*)) CLOCK_SLEW_MODE=$(word 2,$(subst _, ,$*)) \
	    $(BACKEND_RUN) scripts/check_clock_slew.tcl > $(LAYOUT_LOGS)/clock_slew_$*.log 2>&1; \
	status=$$?; grep -h "^clock slew" $(LAYOUT_LOGS)/clock_slew_$*.log; \
	if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

check-clock-slew: $(foreach run,$(CLOCK_SLEW_RUNS),$(LAYOUT_DIR)/reports/clock_slew_$(run).rpt)

# With the limit cut to 20 ps the check must fail.
check-clock-slew-selftest: $(LAYOUT_DIR)/final.spef
	@if CLOCK_SLEW_CORNER=slow CLOCK_SLEW_MODE=func CLOCK_SLEW_LIMIT=20 \
	        $(BACKEND_RUN) scripts/check_clock_slew.tcl > $(LAYOUT_LOGS)/clock_slew_selftest.log 2>&1; then \
	    echo "check-clock-slew-selftest: a 20 ps limit was met"; exit 1; \
	fi
	@grep -h "^clock slew.*FAIL" $(LAYOUT_LOGS)/clock_slew_selftest.log || \
	    { tail -n 20 $(LAYOUT_LOGS)/clock_slew_selftest.log; echo "check-clock-slew-selftest: no verdict"; exit 1; }
	@rm -f $(LAYOUT_DIR)/reports/clock_slew_slow_func.rpt

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

layout-tree: $(LAYOUT_DIR)/10_tree_repair.odb $(LAYOUT_DIR)/scan_chains_ordered.txt

layout-route: $(LAYOUT_DIR)/12_detail_route.odb

layout-eco: $(LAYOUT_DIR)/final.def

layout-gds: $(LAYOUT_DIR)/final.gds

layout-reports: $(LAYOUT_DIR)/reports/final_summary.rpt check-clock-slew

backend: layout-gds layout-reports doc/layout.png $(SIGNOFF_SOURCES)
