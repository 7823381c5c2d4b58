# ==============================================================================
# compact_reports.mk    Reports of the compact derivative
# ==============================================================================

# The reports read what is built and never start the flow.
COMPACT_POWER_DIR := $(COMPACT_DIR)/power

.PHONY: compact-power compact-port-registers

# The workload power of releases 1.4 and 1.6, split by macro, clock tree and
# gate, kind of cell and unit from each sign-off's instance powers
compact-power:
	@mkdir -p $(COMPACT_POWER_DIR)
	$(PYTHON) -B scripts/power_split.py \
	    --run "1.4=$(SPARE_SIGNOFF_OUT)=signoff/$(SPARE_NAME).limits.toml" \
	    --run "1.6=$(COMPACT_SIGNOFF_OUT)=signoff/$(COMPACT_NAME).limits.toml" \
	    --out $(COMPACT_POWER_DIR)/power.txt --detail $(COMPACT_POWER_DIR)/detail.txt

# Distance from each data port to its nearest register, by edge, in the
# routed layouts of releases 1.0, 1.4 and 1.6
compact-port-registers:
	@for build in $(LAYOUT_DIR) $(SPARE_LAYOUT) $(COMPACT_LAYOUT); do \
	    test -s $$build/final.odb || { echo "$@: $$build/final.odb is not built"; exit 1; }; \
	    PORTS_DB=$$build/final.odb PORTS_REPORT=$$build/reports/port_registers.rpt \
	        $(PNR) -threads 4 -exit scripts/report_port_registers.tcl > $$build/logs/port_registers.log 2>&1 || \
	        { tail -n 20 $$build/logs/port_registers.log; exit 1; }; \
	    echo "$$build"; cat $$build/reports/port_registers.rpt; \
	done

# Hold slack and hold cells by class, behind the tree and on the routed
# derivative, as for release 1.4 (make spare-hold-classes)
.PHONY: compact-hold-classes

compact-hold-classes:
	@$(COMPACT_MAKE) report-hold-classes
