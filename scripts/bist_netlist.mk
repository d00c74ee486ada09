# BIST against faulty memories on the RTL in four states, and on the final
# netlist at zero delay and with the layout's delays at the slow and fast corners.
# Needs the variables of scripts/checks.mk, so it is included after it.
include tools/bist_sim.mk

BIST_BUILD ?= $(BUILD)/bist
BIST_BENCH ?= $(addprefix $(SRC)/,tb/baltrum_bench_pkg.sv tb/spi_bus.sv tb/spi_host.sv tb/sram_fault_inject.sv \
    tb/bist_faults_tb.sv)
BIST_RUNS := good pin_faults spi_faults again

# Cycles from the bist_start edge to bist_done on the RTL, which a netlist must repeat
BIST_PIN_CYCLES := 5131

# The fast corner's SRAM views are characterised at -55 C, the coldest the kit has
BIST_SDF_LIBS_slow := $(SLOW_LIBS)
BIST_SDF_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT_REF)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $(foreach master,$(SRAM_MASTERS),$(call platform_or_kit,lib,$(master)_fast_1p32V_m55C.lib))
BIST_SPEF_slow := $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
BIST_SPEF_fast := $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

# Before this time rst_n is low and the first clock edges settle the X of power-up
BIST_SETTLED_NS := 50

.PHONY: bist-fourstate-sim bist-netlist-sim bist-netlist-zero-delay bist-netlist-slow bist-netlist-fast

# bist_runs,NAME,COMMAND,PLUSARGS: every run into $(BIST_BUILD)/NAME.RUN.log, each ending in BENCH PASS
define bist_runs
	@mkdir -p $(BIST_BUILD)
	@failed=0; for run in $(BIST_RUNS); do \
	    log=$(BIST_BUILD)/$(1).$$run.log; \
	    $(2) +test=$$run +period_ns=8.333 $(3) > $$log 2>&1 || failed=1; \
	    grep "BIST ended" $$log; \
	    if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then echo "$(1) $$run: BENCH PASS"; \
	    else grep -h "MISMATCH\|BENCH FAIL" $$log | head -20; echo "$(1) $$run: FAIL, see $$log"; failed=1; fi; \
	done; exit $$failed
endef

bist-fourstate-sim:
	$(call bist_runs,rtl,$(FOURSTATE_SIM) -DFUNCTIONAL --top bist_faults_tb $(KIT_MODELS) $(CHECK_RTL) $(BIST_BENCH),)

bist-netlist-sim: bist-netlist-zero-delay bist-netlist-slow bist-netlist-fast

bist-netlist-zero-delay:
	$(call bist_runs,netlist,$(GATE_SIM) --top bist_faults_tb $(KIT_MODELS) $(FINAL_NETLIST) $(BIST_BENCH),+pin_cycles=$(BIST_PIN_CYCLES))

# SDF of one corner from the final netlist and sign-off's parasitics
$(BIST_BUILD)/%.sdf: $(FINAL_NETLIST)
	@mkdir -p $(BIST_BUILD)
	SDF_LIBS="$(BIST_SDF_LIBS_$*)" SDF_NETLIST=$(FINAL_NETLIST) SDF_TOP=baltrum_chip SDF_SPEF=$(BIST_SPEF_$*) SDF_OUT=$@ \
	    sta -no_init -no_splash -exit scripts/write_sdf.tcl > $(BIST_BUILD)/$*.sdf.log 2>&1 || { tail -20 $(BIST_BUILD)/$*.sdf.log; exit 1; }
	@tail -1 $(BIST_BUILD)/$*.sdf.log

# Every SDF entry must find its object, and after reset only the first stage
# of a synchronizer may see its asynchronous input change inside its window.
bist-netlist-slow bist-netlist-fast: bist-netlist-%: $(BIST_BUILD)/%.sdf
	$(call bist_runs,$*,$(call SDF_SIM,$<,$(BIST_BUILD)/$*.$$run.violations) --top bist_faults_tb $(KIT_MODELS) $(FINAL_NETLIST) $(BIST_BENCH),+pin_cycles=$(BIST_PIN_CYCLES))
	@failed=0; for run in $(BIST_RUNS); do \
	    if grep -q "$(SDF_UNAPPLIED)" $(BIST_BUILD)/$*.$$run.log; then grep "$(SDF_UNAPPLIED)" $(BIST_BUILD)/$*.$$run.log; failed=1; fi; \
	    test -f $(BIST_BUILD)/$*.$$run.violations || { echo "$* $$run: no violation report"; failed=1; continue; }; \
	    $(call TIMING_VIOLATIONS_AFTER,$(BIST_BUILD)/$*.$$run.violations,$(BIST_SETTLED_NS)) > $(BIST_BUILD)/$*.$$run.late; \
	    echo "$* $$run: $$(wc -l < $(BIST_BUILD)/$*.$$run.late) timing violations after $(BIST_SETTLED_NS) ns, $$(grep -c '_sync/stage1_q' $(BIST_BUILD)/$*.$$run.late) of them at a synchronizer's first stage"; \
	    if grep -v '_sync/stage1_q' $(BIST_BUILD)/$*.$$run.late | head -10 | grep .; then failed=1; fi; \
	done; exit $$failed
