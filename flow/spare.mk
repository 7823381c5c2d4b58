# ==============================================================================
# spare.mk    Release 1.4: the spare-cell base of the low-power build
# ==============================================================================

# The base is laid out anew from the synthesized netlist of release 1.3, with
# its flow, floorplan, constraints, macro gates and SRAM taps, in a folder of
# its own. Clusters of spare cells are placed and fixed after the taps
# (flow/spares.tcl), so that later fixes need the metal and via layers alone.

SPARE_NAME      := sueca_dsr_spare
SPARE_DIR       := build/spare
SPARE_LAYOUT    := $(SPARE_DIR)/layout

SPARE_MAKE       = $(MAKE) --no-print-directory LAYOUT_GRADE=spare LAYOUT_MACRO_GATES=1 LAYOUT_SPARES=1 \
                       LAYOUT_GRADE_SETTINGS='flow/grade_lp.tcl flow/grade_spare.tcl' \
                       LAYOUT_DIR=$(SPARE_LAYOUT) LAYOUT_NETLIST=$(LP_NETLIST) \
                       LAYOUT_SDC=$(LP_SYNTH_DIR)/sueca_dsr.sdc

.PHONY: spare-place spare-layout spare-equivalence

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The placed netlist, spares included, against the RTL of release 1.3
spare-equivalence:
	@$(LP_SYNTH_MAKE) equivalence EQUIV_NETLIST=$(SPARE_LAYOUT)/placed.v EQUIV_DIR=$(SPARE_DIR)/equivalence

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

ifneq ($(LAYOUT_GRADE),spare)

spare-place: lp-synth $(LAYOUT_DIR)/placed.def
	@$(SPARE_MAKE) layout

# The routed picture, with the clusters framed, is committed as
# doc/layout_spare.png.
spare-layout: spare-place
	@$(SPARE_MAKE) layout-gds layout-reports $(SPARE_LAYOUT)/layout_routed.png
	@$(MAKE) --no-print-directory $(SPARE_LAYOUT)/layout_spares_marked.png
	@cmp -s $(SPARE_LAYOUT)/layout_spares_marked.png doc/layout_spare.png || \
	    cp $(SPARE_LAYOUT)/layout_spares_marked.png doc/layout_spare.png

# Wide enough that a cluster of 2.7 um covers a dozen pixels
SPARE_PICTURE_WIDTH := 1200

$(SPARE_LAYOUT)/layout_spares_marked.png: $(SPARE_LAYOUT)/final.def $(SPARE_LAYOUT)/reports/spares.rpt \
                                          flow/picture_routed.tcl flow/mark_spares.py flow/grade_spare.tcl
	LAYOUT_GRADE=spare PICTURE_HIGHLIGHT='spare_*' PICTURE_FILE=$(SPARE_LAYOUT)/layout_spares.png \
	    PICTURE_WIDTH=$(SPARE_PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -exit \
	    flow/picture_routed.tcl > $(SPARE_LAYOUT)/logs/picture_spares.log 2>&1 || \
	    { tail -n 30 $(SPARE_LAYOUT)/logs/picture_spares.log; exit 1; }
	$(KLAYOUT) -zz -r flow/mark_spares.py -rd picture=$(SPARE_LAYOUT)/layout_spares.png \
	    -rd report=$(SPARE_LAYOUT)/reports/spares.rpt -rd def_file=$(SPARE_LAYOUT)/final.def -rd output=$@

endif

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

SPARE_SIGNOFF_CONFIG := signoff/$(SPARE_NAME).toml
SPARE_SIGNOFF_OUT    := build/signoff/spare
SPARE_OWN_DIR        := $(SPARE_DIR)/own
SPARE_CHECK_MAKE      = $(SPARE_MAKE) SIGNOFF_CONFIG=$(SPARE_SIGNOFF_CONFIG) SIGNOFF_OUT=$(SPARE_SIGNOFF_OUT) \
                            OWN_DIR=$(SPARE_OWN_DIR) SIM_CHECK_DIR=$(SPARE_DIR)/sim_checks \
                            EXCEPTIONS_SELFTEST_DIR=$(SPARE_DIR)/exceptions_selftest

.PHONY: spare-checks spare-signoff spare-signoff-selftest spare-check-placed-selftest

spare-checks:
	@$(SPARE_CHECK_MAKE) signoff-checks VERDICT_ROW=$(VERDICT_ROW)

spare-signoff-selftest:
	@$(SPARE_CHECK_MAKE) signoff-selftest

spare-check-placed-selftest:
	@$(SPARE_MAKE) check-placed-selftest

spare-signoff: spare-layout lp-src
	$(call signoff_and_checks,spare,$(SPARE_SIGNOFF_CONFIG),$(SPARE_SIGNOFF_OUT),$(SPARE_OWN_DIR))

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

SPARE_HANDOFF_DIR    := $(SPARE_DIR)/handoff
SPARE_HANDOFF_RECORD := runs/handoff_manifest_1_4.txt
SPARE_LAYOUT_INPUTS   = $(LP_LAYOUT_INPUTS) flow/spare.mk flow/grade_spare.tcl
SPARE_HANDOFF_MAKE    = $(SPARE_MAKE) HANDOFF_DIR=$(SPARE_HANDOFF_DIR) HANDOFF_WORK=$(SPARE_DIR)/handoff_work \
                            HANDOFF_RECORD=$(SPARE_HANDOFF_RECORD) HANDOFF_LAYOUT_INPUTS='$(SPARE_LAYOUT_INPUTS)'

# The base replaces release 1.0 without change at the top.
$(eval $(call pinned_handoff_rules,spare,SPARE))

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

.PHONY: spare-figures spare-hold-classes spare-power spare-drop

# Spares by kind, their area and share, and the farthest register from its
# nearest cluster, on the routed base
spare-figures:
	$(call built,$(SPARE_LAYOUT)/final.odb)
	LAYOUT_GRADE=spare $(PNR) -threads 4 -exit scripts/report_spares.tcl > $(SPARE_LAYOUT)/logs/report_spares.log 2>&1 || \
	    { tail -n 20 $(SPARE_LAYOUT)/logs/report_spares.log; exit 1; }
	@cat $(SPARE_LAYOUT)/reports/spare_figures.rpt
	@tail -n 1 $(SPARE_LAYOUT)/reports/spares.rpt

spare-hold-classes:
	@$(SPARE_MAKE) report-hold-classes

# The workload power of release 1.3 and of the base, split as for release 1.3
SPARE_POWER_DIR := $(SPARE_DIR)/power

spare-power:
	@mkdir -p $(SPARE_POWER_DIR)
	$(PYTHON) -B scripts/power_split.py \
	    --run "1.3=$(LP_SIGNOFF_OUT)=signoff/$(LP_NAME).limits.toml" \
	    --run "1.4=$(SPARE_SIGNOFF_OUT)=signoff/$(SPARE_NAME).limits.toml" \
	    --out $(SPARE_POWER_DIR)/power.txt --detail $(SPARE_POWER_DIR)/detail.txt

# The worst static drop points of release 1.3 and of the base, with the
# power round each and the rail end that it lies on, from the sign-off runs
spare-drop:
	@mkdir -p $(SPARE_POWER_DIR)
	$(PYTHON) -B scripts/drop_hotspots.py --run 1.3=$(LP_SIGNOFF_OUT) --run 1.4=$(SPARE_SIGNOFF_OUT) \
	    > $(SPARE_POWER_DIR)/drop_hotspots.txt
	@cat $(SPARE_POWER_DIR)/drop_hotspots.txt

