# ==============================================================================
# stall_eco.mk    Release 1.1: stall counters as an ECO on release 1.0
# ==============================================================================

# The ECO changes nothing that builds release 1.0. The patches in eco/ are
# applied to a copy of the sources, the copy is synthesized on its own, and
# the ECO scripts edit a copy of the routed release 1.0 database.

ECO_DIR        := build/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_DESIGN     := $(ECO_DIR)/design.json
ECO_PATCHES    := eco/stall_counters_bench.patch eco/stall_counters_rtl.patch
ECO_COPIED     := design.json rtl model tb sim
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_NETLIST    := $(ECO_SYNTH_DIR)/sueca_dsr.v
ECO_DELTA_DIR  := $(ECO_DIR)/delta
ECO_DELTA      := $(ECO_DELTA_DIR)/dsr_stall_count.v
PYTHON         ?= python3

.PHONY: eco-src eco-synth eco-delta

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The copy is assembled beside its folder and synchronized by checksum, so
# that a file whose content is unchanged keeps its date and reruns nothing.
ECO_SOURCES    := $(shell git ls-files $(ECO_COPIED) 2>/dev/null)

# $(call patched_copy,FOLDER,PATCHES,DESIGN) writes FOLDER/src and its
# description DESIGN, in the recipe of FOLDER/src.md5.
define patched_copy
	rm -rf $(1)/src.new
	@mkdir -p $(1)/src.new
	cp -r $(ECO_COPIED) $(1)/src.new/
	for patch in $(2); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(1)/src.new < $$patch || exit 1; \
	done
	@mkdir -p $(1)/src
	rsync -rc --delete $(1)/src.new/ $(1)/src/
	rm -rf $(1)/src.new
	$(PYTHON) -B scripts/eco_design.py --design $(1)/src/design.json --prefix $(1)/src --out $(3)
	@find $(1)/src -type f | sort | xargs md5sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(ECO_DIR)/src.md5: $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py
	$(call patched_copy,$(ECO_DIR),$(ECO_PATCHES),$(ECO_DESIGN))

$(ECO_DESIGN): $(ECO_DIR)/src.md5 ;

eco-src: $(ECO_DESIGN)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The whole patched design is synthesized as release 1.0 was, by a make of
# its own on the copy. Its netlist is what the ECO is proved against, and it
# names the new registers. The new logic is synthesized alone for the ECO to
# place. A stamp of each result's content starts the layout.
ECO_SYNTH_FILES := $(ECO_NETLIST) $(ECO_SYNTH_DIR)/registers.tsv
ECO_DELTA_FILES := $(ECO_DELTA) $(ECO_DELTA_DIR)/registers.tsv

$(ECO_DIR)/synth.md5: $(ECO_DIR)/src.md5 tools/syn.tcl constraints/sueca_dsr_func.sdc
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL=$(ECO_SRC)/rtl
	@md5sum $(ECO_SYNTH_FILES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_DIR)/delta.md5: $(ECO_DIR)/src.md5 tools/syn_stall_eco.tcl constraints/dsr_stall_count.sdc
	@mkdir -p $(ECO_DELTA_DIR)
	$(SYNTH) tools/syn_stall_eco.tcl out=$(ECO_DELTA_DIR) rtl=$(ECO_SRC)/rtl > $(ECO_DELTA_DIR)/synth.log 2>&1 || \
	    { tail -n 30 $(ECO_DELTA_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_DELTA_DIR)/synth.log
	@md5sum $(ECO_DELTA_FILES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

eco-synth: $(ECO_DIR)/synth.md5 $(ECO_DIR)/delta.md5

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

ECO_LAYOUT      := $(ECO_DIR)/layout
ECO_STAMPS      := $(ECO_DIR)/stamps
ECO_LOGS        := $(ECO_LAYOUT)/logs
ECO_THREADS     := 8
ECO_RUN          = $(PNR) -threads $(ECO_THREADS) -exit
ECO_FOLDER_RUN   = LAYOUT_FOLDER=$(ECO_LAYOUT) flow/layout_folder.sh

# The own checks run in a make whose layout folder is the ECO's, and which
# must not take the ECO's stages for those of release 1.0.
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT))

# Stages rerun when the content of an input changes, as in the layout of
# release 1.0, whose database, chains and settings the ECO reads.
define eco_stamp
$(ECO_STAMPS)/$(1).md5: $(2)
	@mkdir -p $$(@D)
	@md5sum $$< | cmp -s - $$@ || md5sum $$< > $$@
endef

ECO_STAMPED := start_odb:$(LAYOUT_DIR)/final.odb start_chains:$(LAYOUT_DIR)/scan_chains_ordered.txt \
               sdc:$(LAYOUT_SDC) \
               shift_sdc:constraints/sueca_dsr_shift.sdc common:flow/common.tcl settings:flow/settings.tcl \
               eco_common:flow/stall_eco_common.tcl eco_settings:flow/stall_eco_settings.tcl \
               insert:flow/stall_eco_insert.tcl route:flow/stall_eco_route.tcl \
               report_final:flow/report_final.tcl picture_routed:flow/picture_routed.tcl \
               gds_merge:flow/gds_merge.py layout_folder:flow/layout_folder.tcl
$(foreach entry,$(ECO_STAMPED),$(eval $(call eco_stamp,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))))))
eco_stamps = $(foreach name,common settings eco_common eco_settings $(1),$(ECO_STAMPS)/$(name).md5)

# $(call eco_stage,SCRIPT,COMMAND) with the log and wall time of each run
define eco_stage
	@mkdir -p $(ECO_LOGS)
	@echo "eco: $(1)"
	@start=$$(date +%s); \
	$(2) flow/$(1).tcl > $(ECO_LOGS)/$(1).log 2>&1 || { tail -n 30 $(ECO_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/times.txt
endef

$(ECO_LAYOUT)/1_insert.odb: $(ECO_DIR)/synth.md5 $(ECO_DIR)/delta.md5 $(call eco_stamps,start_odb start_chains sdc insert)
	$(call eco_stage,stall_eco_insert,$(ECO_RUN))

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/1_insert.odb $(call eco_stamps,sdc shift_sdc route)
	$(call eco_stage,stall_eco_route,$(ECO_RUN))

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/scan_chains_ordered.txt: $(ECO_LAYOUT)/final.odb ;

# Reports, extraction, GDS and picture come from the scripts of release
# 1.0, run on the ECO's folder.
$(ECO_LAYOUT)/reports/final_summary.rpt: $(ECO_LAYOUT)/final.odb $(call eco_stamps,sdc shift_sdc report_final layout_folder)
	$(call eco_stage,report_final,$(ECO_FOLDER_RUN) $(ECO_RUN))

$(ECO_LAYOUT)/final.spef: $(ECO_LAYOUT)/reports/final_summary.rpt ;

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def $(call eco_stamps,gds_merge)
	@mkdir -p $(ECO_LOGS)
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$< -rd gds_file=$@ > $(ECO_LOGS)/gds_merge.log 2>&1 || \
	    { tail -n 30 $(ECO_LOGS)/gds_merge.log; exit 1; }

$(ECO_LAYOUT)/layout_routed.png: $(ECO_LAYOUT)/final.def $(call eco_stamps,picture_routed layout_folder)
	@mkdir -p $(ECO_LOGS)
	QT_QPA_PLATFORM=offscreen $(ECO_FOLDER_RUN) $(LAYOUT_VIEWER) -no_init -exit flow/picture_routed.tcl \
	    > $(ECO_LOGS)/picture_routed.log 2>&1 || { tail -n 30 $(ECO_LOGS)/picture_routed.log; exit 1; }

doc/layout_eco.png: $(ECO_LAYOUT)/layout_routed.png
	cp $< $@

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/reports/final_summary.rpt doc/layout_eco.png

endif

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The own checks of release 1.0 run on the ECO's folder, with the ECO's
# configuration. Its start utilization is that of the placed release 1.0.
ECO_SIGNOFF_CONFIG := signoff/sueca_dsr_eco.toml
ECO_SIGNOFF_OUT    := build/signoff/eco
ECO_OWN_DIR        := $(ECO_DIR)/own
ECO_CHECK_MAKE      = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT) \
                          SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
                          OWN_DIR=$(ECO_OWN_DIR) SIM_CHECK_DIR=$(ECO_DIR)/sim_checks \
                          PLACED_DEF=$(LAYOUT_DIR)/placed.def EXCEPTIONS_SELFTEST_DIR=$(ECO_DIR)/exceptions_selftest \
                          BACKEND_RUN='$(ECO_FOLDER_RUN) $(PNR) -threads $(ECO_THREADS) -exit'

.PHONY: eco-checks eco-signoff eco-signoff-selftest

eco-checks:
	@$(ECO_CHECK_MAKE) signoff-checks VERDICT_ROW=$(VERDICT_ROW)

eco-signoff-selftest:
	@$(ECO_CHECK_MAKE) signoff-selftest

# $(call signoff_and_checks,NAME,CONFIG,OUT,OWN_DIR) judges a configuration,
# keeps the status and log in OWN_DIR, and runs the own checks of NAME-checks.
define signoff_and_checks
	@mkdir -p $(4)
	@rm -f $(4)/signoff.status
	@{ signoff run $(2) -j 8 --out $(3); echo $$? > $(4)/signoff.status; } 2>&1 | tee $(4)/signoff.log
	@$(MAKE) --no-print-directory $(1)-checks VERDICT_ROW=yes
endef

# The ECO is rebuilt as far as anything has changed, then judged.
eco-signoff: eco-layout
	$(call signoff_and_checks,eco,$(ECO_SIGNOFF_CONFIG),$(ECO_SIGNOFF_OUT),$(ECO_OWN_DIR))

# ------------------------------------------------------------------------------
# Hand-off of release 1.1
# ------------------------------------------------------------------------------

# The views of release 1.1 are written by the rules of release 1.0, on the
# ECO's folder, into a folder of their own with a manifest of their own. The
# manifest names the last commit that changed a file of the ECO or of the
# release 1.0 layout that it starts from.
ECO_HANDOFF_DIR    := $(ECO_DIR)/handoff
ECO_HANDOFF_RECORD := runs/handoff_manifest_1_1.txt
ECO_LAYOUT_INPUTS   = $(HANDOFF_LAYOUT_INPUTS) eco/stall_counters_rtl.patch scripts/eco_design.py \
                      flow/stall_eco.mk flow/stall_eco_common.tcl flow/stall_eco_settings.tcl \
                      flow/stall_eco_insert.tcl flow/stall_eco_route.tcl flow/layout_folder.tcl flow/layout_folder.sh \
                      tools/syn_stall_eco.tcl constraints/dsr_stall_count.sdc
ECO_HANDOFF_MAKE    = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
                          HANDOFF_WORK=$(ECO_DIR)/handoff_work HANDOFF_RECORD=$(ECO_HANDOFF_RECORD) \
                          HANDOFF_RUN='$(ECO_FOLDER_RUN) $(PNR) -threads $(HANDOFF_THREADS) -exit' \
                          HANDOFF_LAYOUT_INPUTS='$(ECO_LAYOUT_INPUTS)'

.PHONY: eco-handoff eco-handoff-record eco-check-handoff

eco-handoff:
	@$(ECO_HANDOFF_MAKE) handoff

eco-handoff-record:
	@$(ECO_HANDOFF_MAKE) handoff-record

eco-check-handoff:
	@$(ECO_HANDOFF_MAKE) check-handoff
