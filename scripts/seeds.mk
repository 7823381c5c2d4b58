# ==============================================================================
# seeds.mk    Seed regression of the compact derivative's bench
# ==============================================================================

SEEDS_DESIGN   ?= $(COMPACT_DESIGN)
SEEDS_DIR      ?= $(COMPACT_DIR)/seeds
SEEDS          ?= 1 2 3 4 5 6 7 8
SEEDS_TESTS    ?=
SEEDS_THREADS  ?= 1
SEEDS_TIMEOUT  ?= 300
SEEDS_SELFTEST := $(COMPACT_DIR)/seeds/selftest
SEEDS_FAULT    := $(COMPACT_DIR)/seeds/fault

# Listed misses, as test:seed, each with the one error that its log may hold
# (a regular expression over the message of every ERROR line). The
# random test at these seeds sets CREDIT_INIT to 2 or 4 while requests still
# queue, so the buffer cannot drain within the bound of the credit gap that
# follows. The bench of release 1.0 fails there too. A listed run passes as
# a miss only with the verdict FAIL, every error printed and each of them the
# listed one. A listed miss that passes, or any other failure, fails the
# regression.
SEEDS_MISSES        ?= random:2 random:8
SEEDS_DRAIN_ERROR   := buffer took [0-9]+ cycles to drain, bound [0-9]+
SEEDS_ERROR_random_2 = $(SEEDS_DRAIN_ERROR)
SEEDS_ERROR_random_8 = $(SEEDS_DRAIN_ERROR)

.PHONY: compact-seeds compact-seeds-selftest seeds-runs

# ------------------------------------------------------------------------------
# Inputs of a run
# ------------------------------------------------------------------------------

# The RTL instantiates kit cells, among them one LVT clock gate, whose model is
# the renamed copy that the reset and scan checks make.
SEEDS_CELLS    := $(KIT_MODELS) $(filter $(SIM_CHECK_DIR)/cells/L/%,$(FLAVOUR_MODELS))

SEEDS_FILES     = import json, sys; design = json.load(open(sys.argv[1])); \
                  print("\n".join(design["files"] + design["bench"]["files"]))
SEEDS_PLUSARGS  = import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))
SEEDS_TOP       = import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])

# An entry's own +seed is dropped, so the two random entries become one, which
# runs at every seed. An entry is named after its test, and any further words
# are joined to the name by underscores.
SEEDS_ENTRY_NAMES = { args = ""; for (i = 1; i <= NF; i++) if ($$i !~ /^\+seed=/) args = args " " $$i; \
                      if (args == "" || args in seen) next; seen[args] = 1; \
                      name = args; gsub(/^ \+test=/, "", name); gsub(/[ +=]+/, "_", name); print name args }

# ------------------------------------------------------------------------------
# Regression
# ------------------------------------------------------------------------------

compact-seeds: $(SEEDS_DESIGN) $(SEEDS_CELLS)
	$(kit_models_present)
	@rm -rf $(SEEDS_DIR)/runs $(SEEDS_DIR)/*.f $(SEEDS_DIR)/*.txt $(SEEDS_DIR)/*.tsv $(SEEDS_DIR)/runs.error
	@mkdir -p $(SEEDS_DIR)/runs
	@{ $(PYTHON) -c '$(SEEDS_FILES)' $(SEEDS_DESIGN) && printf '%s\n' $(SEEDS_CELLS); } > $(SEEDS_DIR)/files.f || \
	    { echo "$@: FAIL cannot read the file lists of $(SEEDS_DESIGN)"; exit 1; }
	@$(PYTHON) -c '$(SEEDS_TOP)' $(SEEDS_DESIGN) > $(SEEDS_DIR)/top.txt || \
	    { echo "$@: FAIL cannot read the bench top of $(SEEDS_DESIGN)"; exit 1; }
	@$(PYTHON) -c '$(SEEDS_PLUSARGS)' $(SEEDS_DESIGN) | awk '$(SEEDS_ENTRY_NAMES)' \
	    | awk -v keep="$(SEEDS_TESTS)" 'keep == "" || index(" " keep " ", " " $$1 " ")' > $(SEEDS_DIR)/entries.txt
	@test -s $(SEEDS_DIR)/entries.txt || { echo "$@: FAIL no bench entries in $(SEEDS_DESIGN)"; exit 1; }
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory seeds-runs SEEDS_DIR=$(SEEDS_DIR) SEEDS="$(SEEDS)" TOOL_THREADS=$(SEEDS_THREADS) \
	    SEEDS_TIMEOUT=$(SEEDS_TIMEOUT) || echo "the runs ended with exit $$?" > $(SEEDS_DIR)/runs.error; \
	echo $$(( $$(date +%s) - start )) > $(SEEDS_DIR)/wall.txt
	@for name in $$(cut -d' ' -f1 $(SEEDS_DIR)/entries.txt); do \
	    for seed in $(SEEDS); do \
	        cat $(SEEDS_DIR)/runs/$$name.$$seed.result 2>/dev/null || \
	            printf '%s\t%s\t%s\t%s\t%s\n' $$name $$seed NO_RESULT - "the run left no result"; \
	    done; \
	done > $(SEEDS_DIR)/results.tsv
	@awk -F'\t' 'BEGIN { printf "%-14s %4s  %-10s %8s  %s\n", "test", "seed", "verdict", "seconds", "reason" } \
	    { printf "%-14s %4s  %-10s %8s  %s\n", $$1, $$2, $$3, $$4, $$5 }' $(SEEDS_DIR)/results.tsv > $(SEEDS_DIR)/summary.txt
	@runs=$$(wc -l < $(SEEDS_DIR)/results.tsv); \
	passed=$$(awk -F'\t' '$$3 == "PASS"' $(SEEDS_DIR)/results.tsv | wc -l); \
	echo "$@: $$passed of $$runs runs passed at seeds $(SEEDS), $$(cat $(SEEDS_DIR)/wall.txt) s, $(SEEDS_THREADS) thread(s) a run"
	@if [ -e $(SEEDS_DIR)/runs.error ]; then echo "$@: FAIL $$(cat $(SEEDS_DIR)/runs.error)"; exit 1; fi
	@$(PYTHON) -B scripts/seeds_verdict.py --target $@ --results $(SEEDS_DIR)/results.tsv \
	    --entries $(SEEDS_DIR)/entries.txt --runs $(SEEDS_DIR)/runs --seeds "$(SEEDS)" \
	    $(foreach miss,$(SEEDS_MISSES),--miss '$(miss)=$(SEEDS_ERROR_$(subst :,_,$(miss)))')

# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------

# Called by compact-seeds, which writes the file list and the entries. The
# simulator exits 0 on a failing bench, so the verdict is read from the log,
# and the run must name the test and seed that it was given.
ifneq ($(filter seeds-runs,$(MAKECMDGOALS)),)
SEEDS_RUNS := $(foreach name,$(shell cut -d' ' -f1 $(SEEDS_DIR)/entries.txt), \
                  $(foreach seed,$(SEEDS),$(SEEDS_DIR)/runs/$(name).$(seed).result))
endif

seeds-runs: $(SEEDS_RUNS)

$(SEEDS_DIR)/runs/%.result:
	@name=$(basename $*); seed=$(subst .,,$(suffix $*)); \
	args="$$(awk -v name=$$name '$$1 == name { $$1 = ""; print }' $(SEEDS_DIR)/entries.txt)"; \
	test=$$(echo "$$args" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
	log=$(SEEDS_DIR)/runs/$*.log; \
	start=$$(date +%s%N); \
	timeout -k 10 $(SEEDS_TIMEOUT) $(call sim_run,$(SEEDS_DIR)/files.f,$$(cat $(SEEDS_DIR)/top.txt),$$args +seed=$$seed) \
	    > $$log 2>&1; \
	status=$$?; \
	seconds=$$(awk -v ns=$$(( $$(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }'); \
	reason=$$(grep -m 1 '^ERROR' $$log | sed 's/^ERROR [^:]*: //'); \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	    verdict=TIMEOUT; reason="no end after $(SEEDS_TIMEOUT) s"; \
	elif grep -q '^BENCH FAIL' $$log; then \
	    verdict=FAIL; \
	elif [ $$status -ne 0 ]; then \
	    verdict=ERROR; reason="exit $$status: $$(grep -m 1 -i 'error' $$log || tail -n 1 $$log)"; \
	elif [ "$$(grep -c '^BENCH PASS' $$log)" != 1 ]; then \
	    verdict=NO_VERDICT; reason="no BENCH PASS or BENCH FAIL line"; \
	elif ! grep -q "^NOTE  test $$test seed $$seed " $$log; then \
	    verdict=WRONG_RUN; reason="the log does not name test $$test at seed $$seed"; \
	elif [ -n "$$reason" ]; then \
	    verdict=FAIL; \
	else \
	    verdict=PASS; \
	fi; \
	printf '%s\t%s\t%s\t%s\t%s\n' "$$name" "$$seed" "$$verdict" "$$seconds" "$$reason" > $@

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# The bench of release 1.5, whose CONFLICT_BEATS write meets an addition only
# by chance, in a copy made here with the patches of release 1.5, at two seeds
# of the stalls test. It must fail at seed 3. Seed 5 fails under the sign-off's
# simulator, which evaluates the arguments of a call in the other order and so
# draws other waves from the same seed, and its verdict here is printed as it
# comes.
SEEDS_SELFTEST_REASON := a write of CONFLICT_BEATS must meet an addition

$(SEEDS_SELFTEST)/src.md5: $(METAL_PATCHES) $(ECO_SOURCES) scripts/eco_design.py
	$(call patched_copy,$(SEEDS_SELFTEST),$(METAL_PATCHES),$(SEEDS_SELFTEST)/design.json)

# Release 1.6 with a wrong depth for NONE tiles, at the listed seeds alone.
# Both runs fail on values, so neither may pass as a listed miss.
SEEDS_FAULT_PATCH := tests/faults/seeds_depth_one.patch

$(SEEDS_FAULT)/src.md5: $(COMPACT_PATCHES) $(SEEDS_FAULT_PATCH) $(ECO_SOURCES) scripts/eco_design.py
	$(call patched_copy,$(SEEDS_FAULT),$(COMPACT_PATCHES) $(SEEDS_FAULT_PATCH),$(SEEDS_FAULT)/design.json)

compact-seeds-selftest: $(SEEDS_SELFTEST)/src.md5 $(SEEDS_FAULT)/src.md5
	@if $(MAKE) --no-print-directory compact-seeds SEEDS_DESIGN=$(SEEDS_SELFTEST)/design.json SEEDS_DIR=$(SEEDS_SELFTEST) \
	        SEEDS="3 5" SEEDS_TESTS=stalls > $(SEEDS_SELFTEST)/regression.log 2>&1; then \
	    cat $(SEEDS_SELFTEST)/regression.log; echo "$@: FAIL the bench of release 1.5 passed"; exit 1; \
	fi
	@awk -F'\t' '$$1 == "stalls" && $$2 == 3 && $$3 == "FAIL" && $$5 == "$(SEEDS_SELFTEST_REASON)" { found = 1 } \
	    END { exit !found }' $(SEEDS_SELFTEST)/results.tsv || \
	    { cat $(SEEDS_SELFTEST)/regression.log; echo "$@: FAIL seed 3 did not fail for CONFLICT_BEATS"; exit 1; }
	@! awk -F'\t' '$$3 != "PASS" && $$5 != "$(SEEDS_SELFTEST_REASON)"' $(SEEDS_SELFTEST)/results.tsv | grep -q . || \
	    { cat $(SEEDS_SELFTEST)/regression.log; echo "$@: FAIL a run failed for another reason"; exit 1; }
	@awk -F'\t' '{ print "$@: release 1.5, stalls at seed " $$2 ": " $$3 ($$5 == "" ? "" : ", " $$5) }' \
	    $(SEEDS_SELFTEST)/results.tsv
	@echo "$@: the regression fails the bench of release 1.5 for CONFLICT_BEATS"
	@if $(MAKE) --no-print-directory compact-seeds SEEDS_DESIGN=$(SEEDS_FAULT)/design.json SEEDS_DIR=$(SEEDS_FAULT) \
	        SEEDS="2 8" SEEDS_TESTS=random > $(SEEDS_FAULT)/regression.log 2>&1; then \
	    cat $(SEEDS_FAULT)/regression.log; echo "$@: FAIL a wrong depth passed as the listed misses"; exit 1; \
	fi
	@for seed in 2 8; do \
	    grep -q "^compact-seeds: FAIL random seed $$seed: listed miss, but an error other than the listed one: .*depth 3f800001" \
	        $(SEEDS_FAULT)/regression.log || \
	        { cat $(SEEDS_FAULT)/regression.log; echo "$@: FAIL seed $$seed did not fail on the depth"; exit 1; }; \
	done
	@grep "^compact-seeds: FAIL random seed" $(SEEDS_FAULT)/regression.log | sed 's/^compact-seeds: /$@: wrong depth, /'
	@echo "$@: the regression fails a wrong depth at the listed seeds"
