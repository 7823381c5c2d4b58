# ==============================================================================
# eco_picture.mk    Picture of release 1.1 with the ECO's changes marked
# ==============================================================================

ECO_PICTURE_DIR       := build/eco/picture
ECO_PICTURE_LISTS     := $(ECO_PICTURE_DIR)/lists
ECO_PICTURE_FILE      := $(ECO_PICTURE_DIR)/layout_eco_changes.png
ECO_PICTURE_SELFTEST  := $(ECO_PICTURE_DIR)/selftest
ECO_PICTURE_THREADS   := 4
LAYOUT_VIEWER         ?= openroad
PYTHON                ?= python3

# Both layouts are read through their absolute paths with "/." added, which
# name the same files but are no target of the layout rules, so the picture
# never starts release 1.0 or the ECO again. A missing DEF stops make with
# "No rule to make target".
ECO_PICTURE_START     := $(abspath build/layout)/./final.def
ECO_PICTURE_FINAL     := $(abspath build/eco/layout)/./final.def
ECO_CHANGES            = $(PYTHON) -B scripts/eco_changes.py

.PHONY: eco-picture eco-picture-selftest

# ------------------------------------------------------------------------------
# Lists and picture
# ------------------------------------------------------------------------------

$(ECO_PICTURE_LISTS)/summary.txt: $(ECO_PICTURE_START) $(ECO_PICTURE_FINAL) scripts/eco_changes.py
	@mkdir -p $(ECO_PICTURE_DIR)
	$(ECO_CHANGES) --start $(ECO_PICTURE_START) --final $(ECO_PICTURE_FINAL) --out $(ECO_PICTURE_LISTS) \
	    > $(ECO_PICTURE_DIR)/eco_changes.log 2>&1 || { cat $(ECO_PICTURE_DIR)/eco_changes.log; exit 1; }
	@cat $(ECO_PICTURE_DIR)/eco_changes.log

# The detail picture of the dense group is written beside the picture.
$(ECO_PICTURE_FILE): $(ECO_PICTURE_LISTS)/summary.txt $(ECO_PICTURE_FINAL) flow/picture_eco_changes.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen ECO_PICTURE_DEF=$(ECO_PICTURE_FINAL) ECO_PICTURE_LISTS=$(ECO_PICTURE_LISTS) \
	    ECO_PICTURE_FILE=$@ $(LAYOUT_VIEWER) -threads $(ECO_PICTURE_THREADS) -no_init -exit \
	    flow/picture_eco_changes.tcl > $(ECO_PICTURE_DIR)/picture.log 2>&1 || \
	    { tail -n 30 $(ECO_PICTURE_DIR)/picture.log; exit 1; }
	@grep "^picture: " $(ECO_PICTURE_DIR)/picture.log

# doc/layout_eco_changes.png is written by this rule and is not edited by hand.
doc/layout_eco_changes.png: $(ECO_PICTURE_FILE)
	cp $< $@

eco-picture: doc/layout_eco_changes.png

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# A missing DEF, one cut short, a component with a broken place and a wire
# with a broken point must each stop the lists with that finding.
define eco_picture_refused
	@if $(ECO_CHANGES) $(2) --out $(ECO_PICTURE_SELFTEST)/$(1) > $(ECO_PICTURE_SELFTEST)/$(1).log 2>&1; then \
	    echo "$@: $(1) was accepted"; exit 1; \
	fi
	@grep -q "^eco_changes: FAIL .*$(3)" $(ECO_PICTURE_SELFTEST)/$(1).log || \
	    { cat $(ECO_PICTURE_SELFTEST)/$(1).log; echo "$@: $(1) failed for another reason"; exit 1; }
	@echo "$@: $(1) is refused: $$(grep -h -m 1 '^eco_changes: FAIL' $(ECO_PICTURE_SELFTEST)/$(1).log)"
endef

eco-picture-selftest:
	@mkdir -p $(ECO_PICTURE_SELFTEST)
	head -n 1500000 $(ECO_PICTURE_FINAL) > $(ECO_PICTURE_SELFTEST)/truncated.def
	sed '/^    - u_ring\.u_stall\._337_ /s/\(PLACED ( [0-9]*\)/\1a/' $(ECO_PICTURE_FINAL) > $(ECO_PICTURE_SELFTEST)/placement.def
	sed '0,/^      NEW M3 ( [0-9]* [0-9]* ) ( \* [0-9]* )$$/s/^\(      NEW M3 ( [0-9]* [0-9]* ) ( \* [0-9]*\) )$$/\1# )/' \
	    $(ECO_PICTURE_FINAL) > $(ECO_PICTURE_SELFTEST)/wire.def
	$(call eco_picture_refused,missing,--start $(ECO_PICTURE_START) --final $(ECO_PICTURE_SELFTEST)/absent.def,cannot read DEF .*absent.def)
	$(call eco_picture_refused,truncated,--start $(ECO_PICTURE_START) --final $(ECO_PICTURE_SELFTEST)/truncated.def,the file ends at line 1500000 inside NETS)
	$(call eco_picture_refused,placement,--start $(ECO_PICTURE_SELFTEST)/placement.def --final $(ECO_PICTURE_FINAL),unparsed placement of u_ring.u_stall._337_)
	$(call eco_picture_refused,wire,--start $(ECO_PICTURE_SELFTEST)/wire.def --final $(ECO_PICTURE_FINAL),unparsed wiring of net)
	@rm -f $(ECO_PICTURE_SELFTEST)/*.def
	@echo "$@: all four faults found"
