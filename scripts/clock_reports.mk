# ==============================================================================
# clock_reports.mk    Hold class and clock group reports
# ==============================================================================

CLOCK_REPORTS_RUN   = $(PNR) -threads 4 -exit
CLOCK_REPORT_DIR    = $(LAYOUT_DIR)/reports

# The routed stage is timed on the flow's own extraction. Two files, slow
# then fast, time it on sign-off's.
HOLD_FINAL_SPEF    ?= $(LAYOUT_DIR)/final.spef

.PHONY: report-hold-classes report-clock-groups report-clock-groups-selftest

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The reports read what is built and never start the flow, so the files are
# tested with built, from signoff.mk, rather than named as prerequisites.
# $(call clock_report,SCRIPT,NAME,ENVIRONMENT) logs to $(LAYOUT_LOGS)/NAME.log.
define clock_report
	@mkdir -p $(LAYOUT_LOGS) $(CLOCK_REPORT_DIR)
	@echo "report: $(2)"
	@LAYOUT_DB_DIR=$(LAYOUT_DIR) $(3) $(CLOCK_REPORTS_RUN) scripts/$(1).tcl \
	    > $(LAYOUT_LOGS)/$(2).log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/$(2).log; exit 1; }
	@grep -h "^hold classes\|^clock groups" $(LAYOUT_LOGS)/$(2).log
endef

report-hold-classes:
	$(call built,$(LAYOUT_DIR)/9_scan_order.odb $(LAYOUT_DIR)/final.odb $(HOLD_FINAL_SPEF))
	$(call clock_report,report_hold_classes,hold_classes_before,HOLD_CLASSES_DB=9_scan_order.odb \
	    HOLD_CLASSES_REPORT=$(CLOCK_REPORT_DIR)/hold_classes_before.rpt)
	$(call clock_report,report_hold_classes,hold_classes_final,HOLD_CLASSES_DB=final.odb \
	    HOLD_CLASSES_SPEF="$(HOLD_FINAL_SPEF)" HOLD_CLASSES_REPORT=$(CLOCK_REPORT_DIR)/hold_classes_final.rpt)

report-clock-groups:
	$(call built,$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef)
	$(call clock_report,report_clock_groups,clock_groups,CLOCK_GROUPS_DB=final.odb \
	    CLOCK_GROUPS_SPEF=$(LAYOUT_DIR)/final.spef CLOCK_GROUPS_REPORT=$(CLOCK_REPORT_DIR)/clock_groups.rpt)

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# $(call clock_groups_fault,NAME,ENVIRONMENT,EXPECTED) runs the group report
# with a fault, and it must fail with EXPECTED. The report goes to the log
# folder, so that the real one stays.
define clock_groups_fault
	@mkdir -p $(LAYOUT_LOGS)
	@if LAYOUT_DB_DIR=$(LAYOUT_DIR) CLOCK_GROUPS_REPORT=$(LAYOUT_LOGS)/clock_groups_$(1).rpt $(2) \
	        $(CLOCK_REPORTS_RUN) scripts/report_clock_groups.tcl > $(LAYOUT_LOGS)/clock_groups_$(1).log 2>&1; then \
	    echo "$@: the report passed with $(1)"; exit 1; \
	fi
	@grep -q "clock groups: .*$(3)" $(LAYOUT_LOGS)/clock_groups_$(1).log || \
	    { tail -n 20 $(LAYOUT_LOGS)/clock_groups_$(1).log; echo "$@: wrong failure"; exit 1; }
	@echo "$@: $(1) fails, $$(grep -h -o "clock groups: .*$(3)" $(LAYOUT_LOGS)/clock_groups_$(1).log)"
endef

report-clock-groups-selftest:
	$(call built,$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef)
	$(call clock_groups_fault,missing-database,CLOCK_GROUPS_DB=no_such_stage.odb,does not exist)
	$(call clock_groups_fault,empty-pattern,CLOCK_GROUPS_PORTS="north input no_such_port_*",matches nothing)
