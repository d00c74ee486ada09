# The units' own benches, judged against the listed misses

UNIT_BUILD ?= $(BUILD)/unit
UNIT_MISSES ?= tests/unit/listed_misses.txt
UNIT_JOBS ?= 4
# Extra arguments of every unit simulation, such as a start state (+verilator+rand+reset+1)
UNIT_SIM_ARGS ?=

# One run per bench, or per part of a bench (a correlator size, an infra bench), longest first
UNIT_RUNS := shared lane_demod.4 lane_demod.6 lane bit_unit infra.spi_tb infra.host_regs_tb infra.bist_tb \
    infra.clock_reset_tb sram_model
UNIT_LOGS := $(UNIT_RUNS:%=$(UNIT_BUILD)/%.log)
UNIT_RESULTS = $(PYTHON) scripts/check_unit_results.py --misses $(1) $(UNIT_LOGS)

.PHONY: unit-tests unit-runs unit-tests-negative $(UNIT_RUNS:%=unit-run-%)

# CI's make runs serially, so the benches get a parallel make of their own.
unit-tests:
	@$(MAKE) --no-print-directory -j $(UNIT_JOBS) unit-runs
	$(call UNIT_RESULTS,$(UNIT_MISSES))

unit-runs: $(UNIT_RUNS:%=unit-run-%)

# A run's failures are judged afterwards, so every run goes on to its end.
$(UNIT_RUNS:%=unit-run-%): unit-run-%:
	@mkdir -p $(UNIT_BUILD)
	@SIM_ARGS="$(UNIT_SIM_ARGS)" RTL=$(SRC)/rtl bash tests/unit/$(firstword $(subst ., ,$*))/run.sh $(word 2,$(subst ., ,$*)) \
	    > $(UNIT_BUILD)/$*.log 2>&1 || true
	@echo "$*: $$(grep -c '^case' $(UNIT_BUILD)/$*.log) cases run, output in $(UNIT_BUILD)/$*.log"

# The judgement on the same logs with a failing case that no line lists, a
# made-up miss added, a passing case listed and a run cut short
unit-tests-negative: unit-tests
	@mkdir -p $(CHECKS_BUILD)
	rm -rf $(CHECKS_BUILD)/unit_failed && mkdir -p $(CHECKS_BUILD)/unit_failed
	sed 's/^case le_good  *pass$$/case le_good              FAIL/' $(UNIT_BUILD)/bit_unit.log > $(CHECKS_BUILD)/unit_failed/bit_unit.log
	{ cat $(UNIT_MISSES); echo "shared no_such_case Made up, so the list no longer matches the benches"; } \
	    > $(CHECKS_BUILD)/unit_misses_made_up.txt
	{ cat $(UNIT_MISSES); echo "bit_unit le_good Passes, so the list no longer matches the benches"; } \
	    > $(CHECKS_BUILD)/unit_misses_passing.txt
	$(call expect_fail,unit_case_failed,$(PYTHON) scripts/check_unit_results.py --misses $(UNIT_MISSES) \
	    $(CHECKS_BUILD)/unit_failed/bit_unit.log,bit_unit le_good: FAIL)
	$(call expect_fail,unit_miss_made_up,$(call UNIT_RESULTS,$(CHECKS_BUILD)/unit_misses_made_up.txt),shared no_such_case: listed miss that did not run)
	$(call expect_fail,unit_miss_passing,$(call UNIT_RESULTS,$(CHECKS_BUILD)/unit_misses_passing.txt),bit_unit le_good: listed miss passes)
	rm -rf $(CHECKS_BUILD)/unit_cut && mkdir -p $(CHECKS_BUILD)/unit_cut
	head -n 3 $(UNIT_BUILD)/shared.log > $(CHECKS_BUILD)/unit_cut/shared.log
	$(call expect_fail,unit_run_cut,$(PYTHON) scripts/check_unit_results.py --misses $(UNIT_MISSES) \
	    $(CHECKS_BUILD)/unit_cut/shared.log,shared.log: the bench did not run to its end)
