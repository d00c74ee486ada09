# Hand-off reports from the signed-off layout: supply IR and EM at 1.25 times peak, and the pinout.
# Uses the layout and sign-off folders of scripts/checks.mk (SIGNOFF_OUT, ROUTED_DEF).

REPORTS ?= $(BUILD)/reports
# The power check's run of the workload on the final netlist, whose FIGURE
# lines name the window that it counted
WORKLOAD_LOG ?= $(SIGNOFF_OUT)/activity/run.log

.PHONY: supply-reports supply-reports-cases pinout pinout-check pinout-cases

checks-negative: supply-reports-cases pinout-cases

# Supply IR and EM at 1.25 times peak
SUPPLY_REPORT = $(PYTHON) scripts/report_supply.py --scale 1.25 --report-json $(1) --workload-log $(2)
SUPPLY_EM_REPORT = em --lef $(TECH_LEF) $(CELL_LEFS)

supply-reports:
	$(call SUPPLY_REPORT,$(SIGNOFF_OUT)/report.json,$(WORKLOAD_LOG)) --out $(REPORTS)/supply_ir_1p25.rst \
	    ir --ir-dir $(SIGNOFF_OUT)/ir --nets VDD VSS --ground VSS --def $(ROUTED_DEF)
	$(call SUPPLY_REPORT,$(SIGNOFF_OUT)/report.json,$(WORKLOAD_LOG)) --out $(REPORTS)/supply_em_1p25.rst \
	    $(SUPPLY_EM_REPORT) --def $(ROUTED_DEF) --current VDD=$(SIGNOFF_OUT)/ir/VDD.current.csv VSS=$(SIGNOFF_OUT)/ir/VSS.current.csv

supply-reports-cases:
	$(call SUPPLY_REPORT,$(CHECKS_CASES)/supply_report_pass/report.json,$(CHECKS_CASES)/supply_report_workload.log) \
	    --out $(CHECKS_BUILD)/supply_ir_pass.rst ir --ir-dir $(CHECKS_CASES)/supply_report_pass --nets VDD
	$(call SUPPLY_REPORT,$(CHECKS_CASES)/supply_report_pass/report.json,$(CHECKS_CASES)/supply_report_workload.log) \
	    --out $(CHECKS_BUILD)/supply_em_pass.rst $(SUPPLY_EM_REPORT) --def $(CHECKS_CASES)/supply_report_grid.def \
	    --current VDD=$(CHECKS_CASES)/supply_report_em_pass.csv
	$(call expect_fail,supply_report_ir_over,$(call SUPPLY_REPORT,$(CHECKS_CASES)/supply_report_ir_over/report.json,\
	    $(CHECKS_CASES)/supply_report_workload.log) --out $(CHECKS_BUILD)/supply_ir_over.rst \
	    ir --ir-dir $(CHECKS_CASES)/supply_report_ir_over --nets VDD,supply-ir: FAIL)
	$(call expect_fail,supply_report_shifted,$(call SUPPLY_REPORT,$(CHECKS_CASES)/supply_report_shifted/report.json,\
	    $(CHECKS_CASES)/supply_report_workload.log) --out $(CHECKS_BUILD)/supply_ir_shifted.rst \
	    ir --ir-dir $(CHECKS_CASES)/supply_report_pass --nets VDD,is not the RTL bench's)
	$(call expect_fail,supply_report_em_over,$(call SUPPLY_REPORT,$(CHECKS_CASES)/supply_report_pass/report.json,\
	    $(CHECKS_CASES)/supply_report_workload.log) --out $(CHECKS_BUILD)/supply_em_over.rst \
	    $(SUPPLY_EM_REPORT) --def $(CHECKS_CASES)/supply_report_grid.def \
	    --current VDD=$(CHECKS_CASES)/supply_report_em_over.csv,TopMetal2 .* OVER)
	$(call expect_fail,supply_report_no_window,$(call SUPPLY_REPORT,$(CHECKS_CASES)/supply_report_pass/report.json,\
	    $(CHECKS_CASES)/supply_report_no_window.log) --out $(CHECKS_BUILD)/supply_ir_no_window.rst \
	    ir --ir-dir $(CHECKS_CASES)/supply_report_pass --nets VDD,no FIGURE peak_start_ns)

# Pinout from the routed DEF, checked against the board's pad rules
PINOUT = $(PYTHON) scripts/write_pinout.py --lef $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_io.lef \
    $(PLATFORM_DIR)/lef/bondpad_70x70.lef

pinout:
	$(PINOUT) --def $(ROUTED_DEF) --out $(REPORTS)/pinout.rst

pinout-check: pinout
	@diff -u doc/pinout.rst $(REPORTS)/pinout.rst > $(REPORTS)/pinout.diff || \
	    { cat $(REPORTS)/pinout.diff; echo "pinout-check: doc/pinout.rst differs from the pinout of $(ROUTED_DEF)"; exit 1; }
	@echo "pinout-check: doc/pinout.rst is the pinout of $(ROUTED_DEF)"

pinout-cases:
	$(PINOUT) --def $(CHECKS_CASES)/pinout_ring.def
	$(call expect_fail,pinout_clock_moved,$(PINOUT) --def $(CHECKS_CASES)/pinout_clock_moved.def,BROKEN core clock)

# The kit's extra DRC rules on the final GDS, once a release (over an hour);
# not part of make signoff
.PHONY: extra-drc
extra-drc:
	signoff run signoff/baltrum_extra_drc.toml --only drc --out $(BUILD)/signoff/extra_drc -j $(THREADS)

# Power by unit from sign-off's power check, and what gating can save
POWER_LABEL ?= this build
# --after for a layout with the unit gates: tables by unit only
POWER_ARGS ?=
.PHONY: power-report
power-report:
	@mkdir -p $(REPORTS)
	$(PYTHON) scripts/power_by_unit.py --run $(SIGNOFF_OUT) --label "$(POWER_LABEL)" --target-mw 52.0 $(POWER_ARGS) \
	    --out $(REPORTS)/power_by_unit.rst --figures $(REPORTS)/power_by_unit.json
