# ==============================================================================
# units.mk    Cells by design unit, reports and pictures
# ==============================================================================

UNITS_SETTINGS  := $(CHECK_SETTINGS)
UNITS_REPORTS   := $(LAYOUT_DIR)/reports
UNITS_SELFTEST  := $(LAYOUT_DIR)/selftest/units
PYTHON          ?= python3

# The layout is read through its absolute path with "/." added, which names
# the same files but is no target of the layout rules, even when LAYOUT_DIR
# is absolute. The reports and pictures never start the flow again, and a
# missing file stops make with "No rule to make target".
UNITS_FROM      := $(abspath $(LAYOUT_DIR))/.

UNIT_MAP         = $(PYTHON) -B scripts/unit_map.py --settings $(UNITS_SETTINGS)
UNIT_PICTURE     = QT_QPA_PLATFORM=offscreen $(PYTHON) -B scripts/unit_picture.py --settings $(UNITS_SETTINGS)
UNIT_SCRIPTS    := scripts/unit_map.py scripts/layout_reader.py scripts/check_floorplan.py $(UNITS_SETTINGS)

.PHONY: units check-units-selftest

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The CSV maps every instance to its unit and is read by the picture.
$(UNITS_REPORTS)/units_%.rpt $(UNITS_REPORTS)/units_%.csv: $(UNITS_FROM)/%.def $(UNITS_FROM)/%.v $(UNIT_SCRIPTS)
	@mkdir -p $(UNITS_REPORTS)
	$(UNIT_MAP) --def $(UNITS_FROM)/$*.def --netlist $(UNITS_FROM)/$*.v \
	    --report $(UNITS_REPORTS)/units_$*.rpt --map $(UNITS_REPORTS)/units_$*.csv

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

$(LAYOUT_DIR)/layout_units.png: $(UNITS_FROM)/final.def $(UNITS_REPORTS)/units_final.csv \
        scripts/unit_picture.py $(UNIT_SCRIPTS)
	$(UNIT_PICTURE) --def $< --map $(UNITS_REPORTS)/units_final.csv --title "final, by unit" --out $@

$(LAYOUT_DIR)/layout_units_placed.png: $(UNITS_FROM)/placed.def $(UNITS_REPORTS)/units_placed.csv \
        scripts/unit_picture.py $(UNIT_SCRIPTS)
	$(UNIT_PICTURE) --def $< --map $(UNITS_REPORTS)/units_placed.csv --title "placed, by unit" --out $@

doc/layout_units.png: $(LAYOUT_DIR)/layout_units.png
	cp $< $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

units: $(UNITS_REPORTS)/units_final.rpt $(UNITS_REPORTS)/units_placed.rpt \
       $(LAYOUT_DIR)/layout_units.png $(LAYOUT_DIR)/layout_units_placed.png

# The README shows the final layout by unit beside the routed picture.
backend: doc/layout_units.png

# A missing netlist, a DEF cut short, a component line without its dash and
# a netlist without one placed cell must each stop the map with that finding.
define units_refused
	@if $(UNIT_MAP) $(2) > $(UNITS_SELFTEST)/$(1).log 2>&1; then \
	    echo "$@: $(1) was accepted"; exit 1; \
	fi
	@grep -q "$(3)" $(UNITS_SELFTEST)/$(1).log || \
	    { cat $(UNITS_SELFTEST)/$(1).log; echo "$@: $(1) failed for another reason"; exit 1; }
	@echo "$@: $(1) is refused"
endef

check-units-selftest: $(UNITS_REPORTS)/units_placed.rpt
	@mkdir -p $(UNITS_SELFTEST)
	head -n 20000 $(UNITS_FROM)/placed.def > $(UNITS_SELFTEST)/truncated.def
	sed '0,/^    - _/s//    _/' $(UNITS_FROM)/placed.def > $(UNITS_SELFTEST)/undashed.def
	awk '!done && /^ [A-Za-z0-9_]+ _[0-9]+_ \(/ { skip = 1; done = 1 } !skip { print } skip && /;$$/ { skip = 0 }' \
	    $(UNITS_FROM)/placed.v > $(UNITS_SELFTEST)/missing_cell.v
	$(call units_refused,missing_file,--def $(UNITS_FROM)/placed.def --netlist $(UNITS_SELFTEST)/absent.v,absent.v is missing)
	$(call units_refused,truncated,--def $(UNITS_SELFTEST)/truncated.def --netlist $(UNITS_FROM)/placed.v,the file ends before its NETS section)
	$(call units_refused,undashed,--def $(UNITS_SELFTEST)/undashed.def --netlist $(UNITS_FROM)/placed.v,unparsed statement in COMPONENTS: _)
	$(call units_refused,missing_cell,--def $(UNITS_FROM)/placed.def --netlist $(UNITS_SELFTEST)/missing_cell.v,the netlist lacks 1 of the placed cells: _)
	@rm -f $(UNITS_SELFTEST)/*.def $(UNITS_SELFTEST)/*.v
	@echo "$@: all four faults found"
