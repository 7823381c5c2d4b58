# ==============================================================================
# sim_checks.mk    Reset and scan simulations of the netlists
# ==============================================================================

SIM_CHECK_DIR  := build/sim_checks
SCAN_NETLIST   ?= build/layout/placed.v
SCAN_CHAINS    ?= build/layout/scan_chains.txt
PYTHON         ?= python3

RTL_SOURCES    := rtl/dsr_pkg.sv $(filter-out rtl/dsr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SRAM_MODELS    := sim/fakeram_256x128.sv sim/fakeram7_64x256.sv

.PHONY: check-reset-x check-reset-x-selftest check-scan-shift check-scan-shift-selftest

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

KIT_MODEL_DIR  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS     := $(sort $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v))

kit_models_present = @test -n "$(KIT_MODELS)" || { echo "$@: no cell models in $(KIT_MODEL_DIR)"; exit 1; }

# The kit has models of its RVT cells only. The LVT and SLVT cells have the
# same functions, so their models are renamed copies made here.
define flavour_models
$(SIM_CHECK_DIR)/cells/$(1)/%.v: $(KIT_MODEL_DIR)/%.v
	@mkdir -p $$(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g' $$< > $$@
endef

$(foreach flavour,L SL,$(eval $(call flavour_models,$(flavour))))

FLAVOUR_MODELS := $(foreach flavour,L SL,$(patsubst $(KIT_MODEL_DIR)/%,$(SIM_CHECK_DIR)/cells/$(flavour)/%,$(KIT_MODELS)))
NETLIST_MODELS := $(KIT_MODELS) $(KIT_MODEL_DIR)/empty.v $(FLAVOUR_MODELS) $(SRAM_MODELS)

# ------------------------------------------------------------------------------
# Reset from an unknown state
# ------------------------------------------------------------------------------

RESET_X_DIR    := $(SIM_CHECK_DIR)/reset_x
RESET_X_TB     := tests/reset_x/tb_reset_x.sv
RESET_X_BAD    := $(RESET_X_DIR)/selftest

# $(call reset_x_run,NAME,DESIGN_FILES,PLUSARGS)
define reset_x_run
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(2) $(RESET_X_TB) > $(RESET_X_DIR)/$(1).f
	$(call sim_run,$(RESET_X_DIR)/$(1).f,tb_reset_x,$(3)) > $(RESET_X_DIR)/$(1).log 2>&1 || \
	    { tail -n 20 $(RESET_X_DIR)/$(1).log; exit 1; }
	@grep -q "reset-x: PASS" $(RESET_X_DIR)/$(1).log || { tail -n 20 $(RESET_X_DIR)/$(1).log; exit 1; }
	@echo "check-reset-x: $(1) $$(grep -h '^reset-x: checked' $(RESET_X_DIR)/$(1).log | cut -d' ' -f2-)"
endef

check-reset-x: $(RTL_SOURCES) $(SRAM_MODELS) $(SYNTH_NETLIST) $(FLAVOUR_MODELS) $(RESET_X_TB)
	$(kit_models_present)
	$(call reset_x_run,rtl,$(RTL_SOURCES) $(SRAM_MODELS) $(KIT_MODELS))
	$(call reset_x_run,netlist,$(SYNTH_NETLIST) $(NETLIST_MODELS))

# The copy loses the reset of the intake's count of waves in flight, which
# req_ready depends on, so the check must fail on req_ready.
check-reset-x-selftest: $(RTL_SOURCES) $(SRAM_MODELS) $(RESET_X_TB)
	$(kit_models_present)
	rm -rf $(RESET_X_BAD)
	@mkdir -p $(RESET_X_BAD)/rtl
	cp $(RTL_SOURCES) $(RESET_X_BAD)/rtl/
	sed -i '/in_flight *<= *7.d0;/d' $(RESET_X_BAD)/rtl/dsr_intake.sv
	@! cmp -s rtl/dsr_intake.sv $(RESET_X_BAD)/rtl/dsr_intake.sv || \
	    { echo "check-reset-x-selftest: the reset of in_flight was not found"; exit 1; }
	@printf '%s\n' $(addprefix $(RESET_X_BAD)/,$(RTL_SOURCES)) $(SRAM_MODELS) $(KIT_MODELS) $(RESET_X_TB) \
	    > $(RESET_X_BAD)/files.f
	@if $(call sim_run,$(RESET_X_BAD)/files.f,tb_reset_x) > $(RESET_X_BAD)/run.log 2>&1; then \
	    echo "check-reset-x-selftest: the copy without the reset passed"; exit 1; \
	fi
	@grep -q "req_ready x" $(RESET_X_BAD)/run.log || \
	    { tail -n 20 $(RESET_X_BAD)/run.log; echo "check-reset-x-selftest: wrong failure"; exit 1; }
	@echo "check-reset-x-selftest: the lost reset is found, $$(grep -h '^reset-x: checked' $(RESET_X_BAD)/run.log | cut -d' ' -f2-)"

# ------------------------------------------------------------------------------
# Scan shift through the stitched chains
# ------------------------------------------------------------------------------

SCAN_SHIFT_DIR := $(SIM_CHECK_DIR)/scan_shift
SCAN_SHIFT_TB  := tests/scan_shift/tb_scan_shift.sv
SCAN_SHIFT_BAD := $(SCAN_SHIFT_DIR)/selftest

# $(call scan_shift_run,FOLDER,NETLIST) leaves the exit status in run.status
define scan_shift_run
	@mkdir -p $(1)
	@printf '%s\n' $(NETLIST_MODELS) $(2) $(SCAN_SHIFT_TB) > $(1)/files.f
	@start=$$(date +%s%N); \
	$(call sim_run,$(1)/files.f,tb_scan_shift,+chains=$(SCAN_CHAINS)) > $(1)/run.log 2>&1; \
	echo $$? > $(1)/run.status; \
	echo "$$(( ($$(date +%s%N) - start) / 1000000 )) ms" > $(1)/run.time
endef

check-scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) $(FLAVOUR_MODELS) $(SCAN_SHIFT_TB)
	$(kit_models_present)
	$(call scan_shift_run,$(SCAN_SHIFT_DIR),$(SCAN_NETLIST))
	@grep -q "scan-shift: PASS" $(SCAN_SHIFT_DIR)/run.log && grep -qx 0 $(SCAN_SHIFT_DIR)/run.status || \
	    { tail -n 20 $(SCAN_SHIFT_DIR)/run.log; exit 1; }
	@grep -h "^chain" $(SCAN_SHIFT_DIR)/run.log
	@echo "check-scan-shift: every chain shifts, $$(cat $(SCAN_SHIFT_DIR)/run.time) of simulation"

# The copy bypasses one flop of chain 3, which shortens it by one and turns
# its output parity, so exactly that chain must fail.
check-scan-shift-selftest: $(SCAN_NETLIST) $(SCAN_CHAINS) $(FLAVOUR_MODELS) $(SCAN_SHIFT_TB) scripts/scan_fault.py
	$(kit_models_present)
	rm -rf $(SCAN_SHIFT_BAD)
	@mkdir -p $(SCAN_SHIFT_BAD)
	$(PYTHON) scripts/scan_fault.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --chain 3 --position 500 --out $(SCAN_SHIFT_BAD)/bypassed.v
	$(call scan_shift_run,$(SCAN_SHIFT_BAD),$(SCAN_SHIFT_BAD)/bypassed.v)
	@if grep -qx 0 $(SCAN_SHIFT_BAD)/run.status; then \
	    echo "check-scan-shift-selftest: the copy with a bypassed flop passed"; exit 1; \
	fi
	@test "$$(grep -c '^ERROR chain' $(SCAN_SHIFT_BAD)/run.log)" = 1 && grep -q "^ERROR chain 3:" $(SCAN_SHIFT_BAD)/run.log || \
	    { tail -n 20 $(SCAN_SHIFT_BAD)/run.log; echo "check-scan-shift-selftest: wrong failure"; exit 1; }
	@echo "check-scan-shift-selftest: $$(grep -h '^ERROR chain' $(SCAN_SHIFT_BAD)/run.log)"
