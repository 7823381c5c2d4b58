# ==============================================================================
# metal.mk    Release 1.5: a metal-only change on the spare-cell base
# ==============================================================================

# RB_HIGH_WATER takes no new occupancy while COUNT_EN is 0. The RTL and the
# bench change by patches in eco/, applied to a copy after those of releases
# 1.1 and 1.3. The layout is the routed base of release 1.4, changed by a
# scripted stage in the metal and via layers alone: spare gates of the base
# are wired in, and no cell is added, removed, resized or moved.

METAL_NAME      := sueca_dsr_metal
METAL_DIR       := build/metal
METAL_SRC       := $(METAL_DIR)/src
METAL_DESIGN    := $(METAL_DIR)/design.json
METAL_PATCHES   := $(LP_PATCHES) eco/count_en_high_water_rtl.patch eco/count_en_high_water_bench.patch
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_NETLIST   := $(METAL_SYNTH_DIR)/sueca_dsr.v
METAL_LAYOUT    := $(METAL_DIR)/layout

METAL_SYNTH_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(METAL_SYNTH_DIR) SYNTH_RTL=$(METAL_SRC)/rtl

.PHONY: metal-src metal-synth metal-equivalence-rtl

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

$(METAL_DIR)/src.md5: $(METAL_PATCHES) $(ECO_SOURCES) scripts/eco_design.py
	$(call patched_copy,$(METAL_DIR),$(METAL_PATCHES),$(METAL_DESIGN))

$(METAL_DESIGN): $(METAL_DIR)/src.md5 ;

metal-src: $(METAL_DESIGN)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The patched RTL is synthesized as release 1.3's was. The layout is not
# built from this netlist: it is what the changed layout is proved equal to.
metal-synth: $(METAL_DESIGN)
	@$(METAL_SYNTH_MAKE) synth

# The changed layout's netlist against the patched RTL, with the hints of
# that RTL's own synthesis. With the hints of release 1.3's synthesis, whose
# register names the base keeps, the proof found no relation between the
# registers and was left undecided.
metal-equivalence-rtl: metal-synth
	@$(MAKE) --no-print-directory equivalence SYNTH_DIR=$(METAL_SYNTH_DIR) SYNTH_RTL=$(METAL_SRC)/rtl \
	    EQUIV_NETLIST=$(METAL_LAYOUT)/final.v EQUIV_DIR=$(METAL_DIR)/equivalence

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The stages run with the settings of the spare-cell base, whose routed
# database they start from, and write into their own folder.
METAL_STAMPS   := $(METAL_DIR)/stamps
METAL_LOGS     := $(METAL_LAYOUT)/logs
METAL_THREADS  := 8
METAL_ENV       = LAYOUT_GRADE=spare LAYOUT_SDC=$(LP_SYNTH_DIR)/sueca_dsr.sdc
METAL_RUN       = $(METAL_ENV) $(PNR) -threads $(METAL_THREADS) -exit
METAL_FOLDER_RUN = $(METAL_ENV) LAYOUT_FOLDER=$(METAL_LAYOUT) flow/layout_folder.sh

ifneq ($(LAYOUT_DIR),$(METAL_LAYOUT))

# $(call metal_stamp,NAME,FILE) reruns a stage when the content of FILE changes
define metal_stamp
$(METAL_STAMPS)/$(1).md5: $(2)
	@mkdir -p $$(@D)
	@md5sum $$< | cmp -s - $$@ || md5sum $$< > $$@
endef

METAL_STAMPED := start_odb:$(SPARE_LAYOUT)/final.odb start_chains:$(SPARE_LAYOUT)/scan_chains_ordered.txt \
                 common:flow/common.tcl settings:flow/settings.tcl grade_lp:flow/grade_lp.tcl \
                 grade_spare:flow/grade_spare.tcl metal_settings:flow/metal_settings.tcl \
                 cones:flow/metal_cones.tcl eco:flow/metal_eco.tcl report_final:flow/report_final.tcl \
                 sdc:$(LP_SYNTH_DIR)/sueca_dsr.sdc shift_sdc:constraints/sueca_dsr_shift.sdc \
                 picture:flow/picture_metal.tcl mark:flow/mark_metal.py gds_merge:flow/gds_merge.py layout_folder:flow/layout_folder.tcl
$(foreach entry,$(METAL_STAMPED),$(eval $(call metal_stamp,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))))))
metal_stamps = $(foreach name,common settings grade_lp grade_spare metal_settings $(1),$(METAL_STAMPS)/$(name).md5)

# $(call metal_stage,SCRIPT,COMMAND) with the log and wall time of each run
define metal_stage
	@mkdir -p $(METAL_LOGS)
	@echo "metal: $(1)"
	@start=$$(date +%s); \
	$(2) flow/$(1).tcl > $(METAL_LOGS)/$(1).log 2>&1 || { tail -n 30 $(METAL_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(METAL_LOGS)/times.txt
endef

# Cones of the register, the cut net and the cluster, as a plan
$(METAL_LAYOUT)/metal_plan.tcl: $(call metal_stamps,start_odb cones)
	$(call metal_stage,metal_cones,$(METAL_RUN))
	@cat $(METAL_LAYOUT)/reports/cones.rpt

# The change, routed. Chains are those of the base, since no flop changes.
$(METAL_LAYOUT)/final.odb: $(METAL_LAYOUT)/metal_plan.tcl $(call metal_stamps,start_odb start_chains eco)
	$(call metal_stage,metal_eco,$(METAL_RUN))
	cp $(SPARE_LAYOUT)/scan_chains_ordered.txt $(METAL_LAYOUT)/scan_chains_ordered.txt

$(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/final.v $(METAL_LAYOUT)/scan_chains_ordered.txt: $(METAL_LAYOUT)/final.odb ;

# Reports, extraction and GDS come from the scripts of release 1.0, run on
# the change's folder.
$(METAL_LAYOUT)/reports/final_summary.rpt: $(METAL_LAYOUT)/final.odb $(call metal_stamps,sdc shift_sdc report_final layout_folder)
	$(call metal_stage,report_final,$(METAL_FOLDER_RUN) $(PNR) -threads $(METAL_THREADS) -exit)

$(METAL_LAYOUT)/final.spef: $(METAL_LAYOUT)/reports/final_summary.rpt ;

$(METAL_LAYOUT)/final.gds: $(METAL_LAYOUT)/final.def $(call metal_stamps,gds_merge)
	@mkdir -p $(METAL_LOGS)
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$< -rd gds_file=$@ > $(METAL_LOGS)/gds_merge.log 2>&1 || \
	    { tail -n 30 $(METAL_LOGS)/gds_merge.log; exit 1; }

# The window round the change shows its cells, and the rerouted nets and
# the spares used are drawn over it. It is committed as doc/layout_metal.png.
$(METAL_LAYOUT)/layout_metal.png: $(METAL_LAYOUT)/final.def $(call metal_stamps,picture mark)
	@mkdir -p $(METAL_LOGS)
	$(METAL_ENV) QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -exit flow/picture_metal.tcl \
	    > $(METAL_LOGS)/picture_metal.log 2>&1 || { tail -n 30 $(METAL_LOGS)/picture_metal.log; exit 1; }
	@grep "^picture: " $(METAL_LOGS)/picture_metal.log
	$(KLAYOUT) -zz -r flow/mark_metal.py -rd picture=$(METAL_LAYOUT)/layout_metal_cells.png \
	    -rd def_file=$< -rd nets=$(METAL_LAYOUT)/touched_nets.txt -rd output=$@ \
	    -rd window="$$(cat $(METAL_LAYOUT)/picture_window.txt)" \
	    -rd spares="$$(sed -n 's/^set metal_spares {\(.*\)}$$/\1/p' $(METAL_LAYOUT)/metal_plan.tcl | \
	                   awk '{for (i = 2; i <= NF; i += 2) printf "%s ", $$i}')"

doc/layout_metal.png: $(METAL_LAYOUT)/layout_metal.png
	cmp -s $< $@ || cp $< $@

# The base is brought up to date first, by its own make.
.PHONY: metal-layout metal-stages
metal-layout: spare-layout
	@$(MAKE) --no-print-directory metal-stages

metal-stages: $(METAL_LAYOUT)/final.gds $(METAL_LAYOUT)/reports/final_summary.rpt doc/layout_metal.png

endif

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The own checks of release 1.0 run on the change's folder with its
# configuration. Its start utilization is that of the placed base.
METAL_SIGNOFF_CONFIG := signoff/$(METAL_NAME).toml
METAL_SIGNOFF_OUT    := build/signoff/metal
METAL_OWN_DIR        := $(METAL_DIR)/own
METAL_CHECK_MAKE      = $(MAKE) --no-print-directory $(METAL_ENV) LAYOUT_SPARES=1 LAYOUT_DIR=$(METAL_LAYOUT) \
                            SIGNOFF_CONFIG=$(METAL_SIGNOFF_CONFIG) SIGNOFF_OUT=$(METAL_SIGNOFF_OUT) \
                            OWN_DIR=$(METAL_OWN_DIR) SIM_CHECK_DIR=$(METAL_DIR)/sim_checks \
                            PLACED_DEF=$(SPARE_LAYOUT)/placed.def EXCEPTIONS_SELFTEST_DIR=$(METAL_DIR)/exceptions_selftest \
                            BACKEND_RUN='$(METAL_FOLDER_RUN) $(PNR) -threads $(METAL_THREADS) -exit'

.PHONY: metal-checks metal-signoff metal-signoff-selftest

metal-checks:
	@$(METAL_CHECK_MAKE) signoff-checks VERDICT_ROW=$(VERDICT_ROW)

metal-signoff-selftest:
	@$(METAL_CHECK_MAKE) signoff-selftest

metal-signoff: metal-layout metal-src metal-synth
	$(call signoff_and_checks,metal,$(METAL_SIGNOFF_CONFIG),$(METAL_SIGNOFF_OUT),$(METAL_OWN_DIR))

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# The views of release 1.5 are written by the rules of release 1.0 on the
# change's folder, with a manifest of their own. The manifest names the last
# commit that changed a file of the change or of the base that it starts
# from.
METAL_HANDOFF_DIR    := $(METAL_DIR)/handoff
METAL_HANDOFF_RECORD := runs/handoff_manifest_1_5.txt
METAL_LAYOUT_INPUTS   = $(SPARE_LAYOUT_INPUTS) eco/count_en_high_water_rtl.patch flow/metal.mk \
                        flow/metal_settings.tcl flow/metal_cones.tcl flow/metal_eco.tcl \
                        flow/layout_folder.tcl flow/layout_folder.sh
METAL_HANDOFF_MAKE    = $(MAKE) --no-print-directory $(METAL_ENV) LAYOUT_DIR=$(METAL_LAYOUT) \
                            HANDOFF_DIR=$(METAL_HANDOFF_DIR) HANDOFF_WORK=$(METAL_DIR)/handoff_work \
                            HANDOFF_RECORD=$(METAL_HANDOFF_RECORD) \
                            HANDOFF_RUN='$(METAL_FOLDER_RUN) $(PNR) -threads $(HANDOFF_THREADS) -exit' \
                            HANDOFF_LAYOUT_INPUTS='$(METAL_LAYOUT_INPUTS)'

# The change replaces the base without change at the top.
$(eval $(call pinned_handoff_rules,metal,METAL))

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

.PHONY: metal-power metal-drop metal-rerouted metal-rerouted-selftest

METAL_POWER_DIR := $(METAL_DIR)/power

# The workload power of the base and of the change, split as for release 1.4
metal-power:
	@mkdir -p $(METAL_POWER_DIR)
	$(PYTHON) -B scripts/power_split.py \
	    --run "1.4=$(SPARE_SIGNOFF_OUT)=signoff/$(SPARE_NAME).limits.toml" \
	    --run "1.5=$(METAL_SIGNOFF_OUT)=signoff/$(METAL_NAME).limits.toml" \
	    --out $(METAL_POWER_DIR)/power.txt --detail $(METAL_POWER_DIR)/detail.txt

metal-drop:
	@mkdir -p $(METAL_POWER_DIR)
	$(PYTHON) -B scripts/drop_hotspots.py --run 1.4=$(SPARE_SIGNOFF_OUT) --run 1.5=$(METAL_SIGNOFF_OUT) \
	    > $(METAL_POWER_DIR)/drop_hotspots.txt
	@cat $(METAL_POWER_DIR)/drop_hotspots.txt

# Every net whose wiring differs from the base, and why; a DEF that cannot
# be read in full, or a changed supply net, fails it.
METAL_REROUTED = $(PYTHON) -B scripts/metal_rerouted.py --start $(SPARE_LAYOUT)/final.def \
                     --touched $(METAL_LAYOUT)/touched_nets.txt

metal-rerouted:
	$(call built,$(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/touched_nets.txt)
	@mkdir -p $(METAL_DIR)/reports
	$(METAL_REROUTED) --final $(METAL_LAYOUT)/final.def | tee $(METAL_DIR)/reports/rerouted.txt

# A DEF cut short must be refused.
metal-rerouted-selftest:
	$(call built,$(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/touched_nets.txt)
	@mkdir -p $(METAL_DIR)/selftest
	head -c 3000000 $(METAL_LAYOUT)/final.def > $(METAL_DIR)/selftest/truncated.def
	@if $(METAL_REROUTED) --final $(METAL_DIR)/selftest/truncated.def > $(METAL_DIR)/selftest/rerouted.log 2>&1; then \
	    echo "$@: a truncated DEF was accepted"; exit 1; fi
	@grep -q "^metal_rerouted: FAIL no NETS section" $(METAL_DIR)/selftest/rerouted.log || \
	    { cat $(METAL_DIR)/selftest/rerouted.log; exit 1; }
	@rm -f $(METAL_DIR)/selftest/truncated.def
	@echo "$@: $$(cat $(METAL_DIR)/selftest/rerouted.log)"

# ------------------------------------------------------------------------------
# Clock tree of the base
# ------------------------------------------------------------------------------

# The tree stage of release 1.4 run again in a scratch folder on the base's
# detailed placement, as it stands and with the spare clusters removed, so
# that the buffers due to the clusters themselves are told from those due
# to the placement. Nothing of the base is rewritten.
SPARE_TREE_DIR := $(SPARE_DIR)/tree_trial

.PHONY: spare-tree-cause
spare-tree-cause:
	$(call built,$(SPARE_LAYOUT)/7_place_detail.odb)
	@mkdir -p $(SPARE_TREE_DIR)/with $(SPARE_TREE_DIR)/without
	cp $(SPARE_LAYOUT)/7_place_detail.odb $(SPARE_TREE_DIR)/with/
	STRIP_IN=$(SPARE_LAYOUT)/7_place_detail.odb STRIP_OUT=$(SPARE_TREE_DIR)/without/7_place_detail.odb \
	    $(PNR) -threads 4 -exit scripts/strip_spares.tcl > $(SPARE_TREE_DIR)/strip.log 2>&1 || \
	    { tail -n 20 $(SPARE_TREE_DIR)/strip.log; exit 1; }
	@grep "^strip_spares: " $(SPARE_TREE_DIR)/strip.log
	@for case in with without; do \
	    LAYOUT_GRADE=spare LAYOUT_SDC=$(LP_SYNTH_DIR)/sueca_dsr.sdc LAYOUT_FOLDER=$(SPARE_TREE_DIR)/$$case \
	        flow/layout_folder.sh $(PNR) -threads $(LAYOUT_THREADS) -exit flow/clock_tree.tcl \
	        > $(SPARE_TREE_DIR)/$$case/clock_tree.log 2>&1 || { tail -n 20 $(SPARE_TREE_DIR)/$$case/clock_tree.log; exit 1; }; \
	    buffers=$$(grep -m 1 "CTS-0018" $(SPARE_TREE_DIR)/$$case/clock_tree.log | awk '{print $$4}'); \
	    leaves=$$(grep -m 1 "Leaf buffers" $(SPARE_TREE_DIR)/$$case/clock_tree.log | awk '{print $$5}'); \
	    eights=$$(grep -m 1 "CTS-0016" $(SPARE_TREE_DIR)/$$case/clock_tree.log | grep -o ' 8:[0-9]*' | cut -d: -f2); \
	    echo "spare-tree-cause: $$case spares: $$buffers tree buffers, $$leaves leaf buffers, $$eights nets of fanout 8"; \
	done

# Setup at SS and hold at FF into the high_water flops, from ctrl[0] and
# through the change's gates, on the base and on the change, each with its
# sign-off's parasitics, one corner a session
METAL_PATH_GATES = spare_r3_c8_inv_x1 spare_r3_c8_aoi22

.PHONY: metal-paths
metal-paths:
	$(call built,$(SPARE_LAYOUT)/final.odb $(METAL_LAYOUT)/final.odb $(SPARE_SIGNOFF_OUT)/parasitics/SS.spef \
	    $(METAL_SIGNOFF_OUT)/parasitics/SS.spef)
	@mkdir -p $(METAL_DIR)/reports
	@for build in base change; do \
	    for corner in slow fast; do \
	        spef=$$( [ $$corner = slow ] && echo SS || echo FF ); \
	        if [ $$build = base ]; then db=$(SPARE_LAYOUT)/final.odb; out=$(SPARE_SIGNOFF_OUT); gates=""; \
	        else db=$(METAL_LAYOUT)/final.odb; out=$(METAL_SIGNOFF_OUT); gates="$(METAL_PATH_GATES)"; fi; \
	        PATHS_CORNER=$$corner PATHS_DB=$$db PATHS_SPEF=$$out/parasitics/$$spef.spef PATHS_GATES="$$gates" \
	            PATHS_REPORT=$(METAL_DIR)/reports/paths_$${build}_$$corner.rpt $(METAL_ENV) \
	            $(PNR) -threads 4 -exit scripts/report_metal_paths.tcl > $(METAL_DIR)/reports/paths_$${build}_$$corner.log 2>&1 || \
	            { tail -n 20 $(METAL_DIR)/reports/paths_$${build}_$$corner.log; exit 1; }; \
	        cat $(METAL_DIR)/reports/paths_$${build}_$$corner.rpt; \
	    done; \
	done

# ------------------------------------------------------------------------------
# Masks
# ------------------------------------------------------------------------------

# The GDS layers that differ from release 1.4's, which are the masks that
# the change needs. Any base layer or moved, added or swapped cell fails it,
# and so does no change at all.
METAL_MASKS_DIR := $(METAL_DIR)/masks

.PHONY: metal-masks metal-masks-selftest
metal-masks:
	$(call built,$(SPARE_LAYOUT)/final.gds $(METAL_LAYOUT)/final.gds)
	@mkdir -p $(METAL_MASKS_DIR)
	timeout 900 $(KLAYOUT) -zz -r scripts/gds_layers_changed.py -rd before=$(SPARE_LAYOUT)/final.gds \
	    -rd after=$(METAL_LAYOUT)/final.gds -rd report=$(METAL_MASKS_DIR)/layers_changed.txt \
	    -rd threads=4 > $(METAL_MASKS_DIR)/layers_changed.log 2>&1 || \
	    { tail -n 20 $(METAL_MASKS_DIR)/layers_changed.log; exit 1; }
	@cat $(METAL_MASKS_DIR)/layers_changed.txt

# A copy of the base with one cell moved by a site must fail, and one with a
# rectangle added on M4 must pass with M4 alone.
metal-masks-selftest:
	$(call built,$(SPARE_LAYOUT)/final.gds)
	KLAYOUT=$(KLAYOUT) GDS_SELFTEST_BASE=$(SPARE_LAYOUT)/final.gds GDS_SELFTEST_DIR=$(METAL_MASKS_DIR)/selftest \
	    bash scripts/gds_layers_selftest.sh
