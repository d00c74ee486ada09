# The project's own sign-off scripts, for what the sign-off command does not measure
include tools/fourstate.mk

BUILD ?= build
PYTHON ?= python3
CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_FLOW ?= $(BUILD)/baltrum
CHECKS_CASES := tests/cases/own_checks
SIGNOFF_OUT ?= $(BUILD)/signoff/baltrum

# Final layout of the flow (the ECO stage), and the placed design
ROUTED_DEF ?= $(CHECKS_FLOW)/7_eco.def
FINAL_NETLIST ?= $(CHECKS_FLOW)/7_eco.v
FINAL_SPEF ?= $(CHECKS_FLOW)/7_eco.spef
PLACED_DEF ?= $(CHECKS_FLOW)/4_place.def
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS ?= $(CHECKS_FLOW)/4_stitch.chains

# Kit views; an SRAM that the flow platform lacks comes from the kit itself
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
platform_or_kit = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT_REF)/sg13g2_sram/$(1)/$(2))
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
    $(foreach master,$(SRAM_MASTERS),$(call platform_or_kit,lef,$(master).lef))
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(foreach master,$(SRAM_MASTERS),$(call platform_or_kit,lib,$(master)_slow_1p08V_125C.lib))
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/verilog/$(master).v)
CHECK_RTL ?= $(RTL_FILES)

.PHONY: checks checks-negative check-reset-x check-supply-em check-clock-insertion check-clock-trunk \
        check-utilization check-scan-shift check-reset-x-negative check-supply-em-cases \
        check-clock-insertion-cases check-clock-trunk-cases check-utilization-negative check-scan-shift-negative \
        report-review-paths report-review-paths-cases

checks: check-reset-x check-supply-em check-clock-insertion check-clock-trunk check-utilization check-scan-shift \
        report-review-paths

checks-negative: check-reset-x-negative check-supply-em-cases check-clock-insertion-cases check-clock-trunk-cases \
        check-utilization-negative check-scan-shift-negative report-review-paths-cases

# expect_fail,NAME,COMMAND,WORDS: COMMAND must fail, and its output must hold WORDS.
define expect_fail
	@mkdir -p $(CHECKS_BUILD)
	@if $(2) > $(CHECKS_BUILD)/$(1).out 2>&1; then \
	    cat $(CHECKS_BUILD)/$(1).out; echo "$(1): the bad input passed"; exit 1; fi
	@grep -q -- "$(3)" $(CHECKS_BUILD)/$(1).out || { cat $(CHECKS_BUILD)/$(1).out; echo "$(1): failed, but not on \"$(3)\""; exit 1; }
	@grep -- "$(3)" $(CHECKS_BUILD)/$(1).out | head -3
	@echo "$(1): fails as it should"
endef

# Four-state reset
RESET_X_RUN = $(FOURSTATE_SIM) --top reset_x_tb $(KIT_MODELS) $(1) scripts/reset_x_tb.sv

check-reset-x:
	@mkdir -p $(CHECKS_BUILD)/reset_x
	$(call RESET_X_RUN,$(CHECK_RTL)) > $(CHECKS_BUILD)/reset_x/run.log 2>&1 || { tail -20 $(CHECKS_BUILD)/reset_x/run.log; exit 1; }
	@grep "^reset-x:" $(CHECKS_BUILD)/reset_x/run.log
	@grep -q "^reset-x: PASS" $(CHECKS_BUILD)/reset_x/run.log

check-reset-x-negative:
	rm -rf $(CHECKS_BUILD)/reset_x_bad && mkdir -p $(CHECKS_BUILD)/reset_x_bad/rtl
	cp $(CHECK_RTL) $(CHECKS_BUILD)/reset_x_bad/rtl/
	patch -s -p1 -d $(CHECKS_BUILD)/reset_x_bad < $(CHECKS_CASES)/reset_x_rctl_le_no_reset.patch
	$(call expect_fail,reset_x_bad,$(call RESET_X_RUN,$(addprefix $(CHECKS_BUILD)/reset_x_bad/rtl/,$(notdir $(CHECK_RTL)))),reset-x: rctl_le unknown)

# Supply EM from sign-off's current tables
SUPPLY_EM = $(PYTHON) scripts/check_supply_em.py --lef $(TECH_LEF) $(CELL_LEFS)

check-supply-em:
	$(SUPPLY_EM) --def $(ROUTED_DEF) --current VDD=$(SIGNOFF_OUT)/ir/VDD.current.csv VSS=$(SIGNOFF_OUT)/ir/VSS.current.csv

check-supply-em-cases:
	$(SUPPLY_EM) --def $(CHECKS_CASES)/em_grid.def --current VDD=$(CHECKS_CASES)/em_peak_pass.csv
	$(call expect_fail,supply_em_rail_over,$(SUPPLY_EM) --def $(CHECKS_CASES)/em_grid.def \
	    --current VDD=$(CHECKS_CASES)/em_rail_over.csv,OVER)
	$(call expect_fail,supply_em_slant_over,$(SUPPLY_EM) --def $(CHECKS_CASES)/em_grid.def \
	    --current VDD=$(CHECKS_CASES)/em_slant_over.csv,across shapes  OVER)
	$(call expect_fail,supply_em_unmatched,$(SUPPLY_EM) --def $(CHECKS_CASES)/em_grid.def \
	    --current VDD=$(CHECKS_CASES)/em_unmatched.csv,match no wire or via)

# Clock insertion and skew at the slow corner
CLOCK_RUN = CLOCK_LIBS="$(SLOW_LIBS)" CLOCK_NETLIST=$(1) CLOCK_TOP=$(2) CLOCK_SDC=$(3) CLOCK_SPEF=$(4) \
    sta -no_init -no_splash -exit scripts/check_clock_insertion.tcl

check-clock-insertion:
	CLOCK_PAD_PIN=u_pad_clk/pad CLOCK_OTHER=spi_sck $(call CLOCK_RUN,$(FINAL_NETLIST),baltrum_chip,constraints/func.sdc,$(FINAL_SPEF))

check-clock-insertion-cases:
	$(call CLOCK_RUN,$(CHECKS_CASES)/clock_balanced.v,clock_case,$(CHECKS_CASES)/clock_case.sdc,)
	$(call expect_fail,clock_late_branch,$(call CLOCK_RUN,$(CHECKS_CASES)/clock_late_branch.v,clock_case,$(CHECKS_CASES)/clock_case.sdc,),skew .* over 0.600 ns)
	$(call CLOCK_RUN,$(CHECKS_CASES)/clock_gated.v,clock_case,$(CHECKS_CASES)/clock_case.sdc,) | tee $(CHECKS_BUILD)/clock_gated.log
	grep -q "1 clock gates, 2 of 5 sinks behind one" $(CHECKS_BUILD)/clock_gated.log
	$(call expect_fail,clock_gated_late,$(call CLOCK_RUN,$(CHECKS_CASES)/clock_gated_late.v,clock_case,$(CHECKS_CASES)/clock_case.sdc,),skew .* over 0.600 ns)

# Read path out of every SRAM and recovery of spi_cs_n at the slow corner, with sign-off's parasitics
SRAM_RUN = SRAM_LIBS="$(SLOW_LIBS)" SRAM_NETLIST=$(1) SRAM_TOP=$(2) SRAM_SDC=$(3) SRAM_SPEF=$(4) SRAM_ASYNC_INPUT=$(5) \
    sta -no_init -no_splash -exit scripts/report_review_paths.tcl

report-review-paths:
	$(call SRAM_RUN,$(FINAL_NETLIST),baltrum_chip,constraints/func.sdc,$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef,spi_cs_n)

report-review-paths-cases:
	$(call SRAM_RUN,$(CHECKS_CASES)/sram_path.v,sram_case,$(CHECKS_CASES)/sram_path.sdc,,cs_n)
	$(call expect_fail,sram_path_fast,$(call SRAM_RUN,$(CHECKS_CASES)/sram_path.v,sram_case,$(CHECKS_CASES)/sram_path_fast.sdc,,),a read path misses setup)
	$(call expect_fail,cs_n_late,$(call SRAM_RUN,$(CHECKS_CASES)/sram_path.v,sram_case,$(CHECKS_CASES)/sram_path_late_cs.sdc,,cs_n),worst -)

# Trunk width
CLOCK_TRUNK = $(PYTHON) scripts/check_clock_trunk.py --lef $(TECH_LEF) $(CELL_LEFS)

check-clock-trunk:
	$(CLOCK_TRUNK) --def $(ROUTED_DEF)

check-clock-trunk-cases:
	$(CLOCK_TRUNK) --def $(CHECKS_CASES)/trunk_wide.def
	$(call expect_fail,trunk_narrow_branch,$(CLOCK_TRUNK) --def $(CHECKS_CASES)/trunk_narrow_branch.def,under 2 x 0.2 um)

# Utilization
UTILIZATION = $(PYTHON) scripts/check_utilization.py --lef $(TECH_LEF) $(CELL_LEFS)

check-utilization:
	$(UTILIZATION) --def $(PLACED_DEF)

check-utilization-negative:
	$(call expect_fail,utilization_crowded,$(UTILIZATION) --def $(CHECKS_CASES)/util_macro_crowds_core.def,utilization: FAIL)

# Scan shift through every chain
SCAN_RUN = $(GATE_SIM) --top scan_shift_tb $(KIT_MODELS) $(1) scripts/scan_shift_tb.sv \
    +cycles=$$(awk '$$4 > longest { longest = $$4 } END { print longest + 200 }' $(SCAN_CHAINS))

check-scan-shift:
	@mkdir -p $(CHECKS_BUILD)/scan_shift
	$(call SCAN_RUN,$(SCAN_NETLIST)) > $(CHECKS_BUILD)/scan_shift/run.log 2>&1 || { tail -20 $(CHECKS_BUILD)/scan_shift/run.log; exit 1; }
	$(PYTHON) scripts/check_scan_shift.py --log $(CHECKS_BUILD)/scan_shift/run.log --chains $(SCAN_CHAINS)

check-scan-shift-negative:
	@mkdir -p $(CHECKS_BUILD)/scan_shift_bad
	$(PYTHON) $(CHECKS_CASES)/swap_scan_inputs.py $(SCAN_NETLIST) $(CHECKS_BUILD)/scan_shift_bad/netlist.v
	$(call SCAN_RUN,$(CHECKS_BUILD)/scan_shift_bad/netlist.v) > $(CHECKS_BUILD)/scan_shift_bad/run.log 2>&1 || true
	$(call expect_fail,scan_shift_bad,$(PYTHON) scripts/check_scan_shift.py --log $(CHECKS_BUILD)/scan_shift_bad/run.log \
	    --chains $(SCAN_CHAINS),scan-shift: FAIL)

# Antenna ratio of the output pads' c2p nets and the bond pads' nets
KIT_IO_CDL := $(KIT_REF)/sg13g2_io/cdl/sg13g2_io.cdl
KIT_DRC_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
PAD_ANTENNA = $(PYTHON) scripts/check_pad_antenna.py --cdl $(KIT_IO_CDL) --rules $(KIT_DRC_RULES) --lef $(TECH_LEF) $(CELL_LEFS)

.PHONY: check-pad-antenna check-pad-antenna-cases
checks: check-pad-antenna
checks-negative: check-pad-antenna-cases

check-pad-antenna:
	$(PAD_ANTENNA) --def $(ROUTED_DEF)

check-pad-antenna-cases:
	$(PAD_ANTENNA) --def $(CHECKS_CASES)/pad_antenna_short.def
	$(call expect_fail,pad_antenna_long_c2p,$(PAD_ANTENNA) --def $(CHECKS_CASES)/pad_antenna_long_c2p.def,data FAIL)

# The kit's main and maximal DRC decks on the band between the pad cells and
# the core, cut out of the final GDS, and rule TM2.bR measured there
KIT_RUN_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
PAD_RING_DRC = $(PYTHON) scripts/check_pad_ring_drc.py --drc $(KIT_RUN_DRC) --mp $(THREADS)
PAD_RING_BAD := $(CHECKS_BUILD)/pad_ring_bad

.PHONY: check-pad-ring-drc check-pad-ring-drc-cases
checks: check-pad-ring-drc
checks-negative: check-pad-ring-drc-cases

check-pad-ring-drc:
	$(PAD_RING_DRC) --gds $(CHECKS_FLOW)/baltrum.gds --def $(ROUTED_DEF) --config flow/config.tcl \
	    --run-dir $(CHECKS_BUILD)/pad_ring_drc

# A pad rail under two overlapping cut arrays and a wide strap 4 um beside a
# wide wire: TV2.a, TV2.b and TM2.bR must each be reported (main deck only)
check-pad-ring-drc-cases:
	$(PYTHON) $(CHECKS_CASES)/make_pad_ring_bad.py $(PAD_RING_BAD)
	$(call expect_fail,pad_ring_drc_bad,$(PAD_RING_DRC) --main-only --gds $(PAD_RING_BAD)/bad_chip.gds \
	    --def $(PAD_RING_BAD)/bad_chip.def --config $(PAD_RING_BAD)/bad_config.tcl --run-dir $(PAD_RING_BAD)/run,pad-ring-drc: FAIL)
	@for rule in TV2.a TV2.b TM2.bR; do grep -q "^pad-ring-drc: $$rule [0-9]" $(CHECKS_BUILD)/pad_ring_drc_bad.out || \
	    { echo "pad_ring_drc_bad: $$rule not reported"; exit 1; }; done

# Reset trees and clock gate enables, one router session for each corner and
# mode, on the database and parasitics that sign-off judged
RESET_LIMIT ?= 3.5
ROUTED_ODB ?= $(CHECKS_FLOW)/7_eco.odb
OWN_TIMING_PAIRS := slow_func slow_shift slow_capture fast_func fast_shift fast_capture typ_func typ_shift typ_capture
GATE_PAIRS := slow_func slow_shift slow_capture fast_func fast_shift fast_capture
RESET_TABLES := $(CHECKS_BUILD)/reset_nets
GATE_TABLES := $(CHECKS_BUILD)/gate_enables
RESET_CASES := $(CHECKS_BUILD)/reset_cases
GATE_CASES := $(CHECKS_BUILD)/gate_cases
pair_spef = $(SIGNOFF_OUT)/parasitics/$(view_condition.$(call compare_corner,$(1))).spef

.PHONY: check-reset-insertion check-reset-insertion-cases check-gate-enables check-gate-enables-cases
checks: check-reset-insertion check-gate-enables
checks-negative: check-reset-insertion-cases check-gate-enables-cases

$(RESET_TABLES)/%.tsv: compare-parasitics-layout FORCE
	@mkdir -p $(RESET_TABLES)
	RESET_DB=$(ROUTED_ODB) RESET_CORNER=$(call compare_corner,$*) RESET_MODE=$(call compare_mode,$*) \
	RESET_SPEF=$(call pair_spef,$*) RESET_OUT=$@ $(PNR) scripts/report_reset_nets.tcl > $(RESET_TABLES)/$*.log 2>&1 \
	    || { tail -20 $(RESET_TABLES)/$*.log; exit 1; }

# The cap holds for the trees of the distribution, the flow's sources with
# 200 pins or more (reset_tree_min_pins), and for the rst_n pad's own net to
# the synchronizer
RESET_CAP_PINS ?= 200
RESET_CAP_SOURCES ?= u_pad_rst_n/p2c

check-reset-insertion: $(foreach pair,$(OWN_TIMING_PAIRS),$(RESET_TABLES)/$(pair).tsv)
	RESET_CAP_PINS=$(RESET_CAP_PINS) RESET_CAP_SOURCES="$(RESET_CAP_SOURCES)" tclsh scripts/check_reset_insertion.tcl $(RESET_TABLES) $(RESET_LIMIT) required $(OWN_TIMING_PAIRS) \
	    | tee $(RESET_TABLES)/check_reset_insertion.txt

$(GATE_TABLES)/%.tsv: compare-parasitics-layout FORCE
	@mkdir -p $(GATE_TABLES)
	GATES_DB=$(ROUTED_ODB) GATES_CORNER=$(call compare_corner,$*) GATES_MODE=$(call compare_mode,$*) \
	GATES_SPEF=$(call pair_spef,$*) GATES_OUT=$@ $(PNR) scripts/report_gate_enables.tcl > $(GATE_TABLES)/$*.log 2>&1 \
	    || { tail -20 $(GATE_TABLES)/$*.log; exit 1; }

check-gate-enables: $(foreach pair,$(GATE_PAIRS),$(GATE_TABLES)/$(pair).tsv)
	tclsh scripts/check_gate_enables.tcl $(GATE_TABLES) $(FINAL_NETLIST) required $(GATE_PAIRS) \
	    | tee $(GATE_TABLES)/check_gate_enables.txt

# Small cases, timed without wires at the slow and fast corners as func.
# case_tables,SCRIPT,PREFIX,FOLDER,NETLIST,TOP,SDC,SPEF
define case_tables
	@mkdir -p $(3)
	@for corner in slow fast; do \
	    $(2)_NETLIST=$(CHECKS_CASES)/$(4) $(2)_TOP=$(5) $(2)_CORNER=$$corner $(2)_MODE=func $(2)_SDC=$(CHECKS_CASES)/$(6) \
	    $(2)_SPEF=$(7) $(2)_OUT=$(3)/$${corner}_func.tsv $(PNR) scripts/$(1) > $(3)/$$corner.log 2>&1 \
	        || { tail -20 $(3)/$$corner.log; exit 1; }; \
	done
endef
RESET_JUDGE = tclsh scripts/check_reset_insertion.tcl $(1) $(RESET_LIMIT) $(2) slow_func fast_func
GATE_JUDGE = tclsh scripts/check_gate_enables.tcl $(1) $(CHECKS_CASES)/$(2) none slow_func fast_func

check-reset-insertion-cases:
	$(call case_tables,report_reset_nets.tcl,RESET,$(RESET_CASES)/tree,reset_tree.v,reset_case,reset_case.sdc,)
	$(call RESET_JUDGE,$(RESET_CASES)/tree,none)
	$(call case_tables,report_reset_nets.tcl,RESET,$(RESET_CASES)/chain,reset_chain_late.v,reset_case,reset_case.sdc,)
	$(call expect_fail,reset_chain_late,$(call RESET_JUDGE,$(RESET_CASES)/chain,none),sg13g2_dfrbp_1 .* 40 .* OVER)
	RESET_CAP_PINS=100 $(call RESET_JUDGE,$(RESET_CASES)/chain,none) | tee $(RESET_CASES)/chain_uncapped.txt
	grep -q "over, not capped" $(RESET_CASES)/chain_uncapped.txt
	RESET_CAP_PINS=200 RESET_CAP_SOURCES=rst_n $(call RESET_JUDGE,$(RESET_CASES)/tree,none)
	$(call case_tables,report_reset_nets.tcl,RESET,$(RESET_CASES)/padded,reset_pad_padded.v,reset_case,reset_case.sdc,)
	$(call expect_fail,reset_pad_net_late,RESET_CAP_PINS=200 RESET_CAP_SOURCES=rst_n $(call RESET_JUDGE,$(RESET_CASES)/padded,none),^rst_n .* 2 .* OVER)
	$(call expect_fail,reset_cap_source_missing,RESET_CAP_PINS=200 RESET_CAP_SOURCES=u_no_such_pad/p2c $(call RESET_JUDGE,$(RESET_CASES)/tree,none),no reset pin has u_no_such_pad/p2c)
	$(call case_tables,report_reset_nets.tcl,RESET,$(RESET_CASES)/short,reset_chain_late.v,reset_case,reset_case_short_period.sdc,)
	$(call expect_fail,reset_recovery_missed,$(call RESET_JUDGE,$(RESET_CASES)/short,none),recovery -[0-9])
	$(call case_tables,report_reset_nets.tcl,RESET,$(RESET_CASES)/held,reset_tree.v,reset_case,reset_case_held.sdc,)
	$(call expect_fail,reset_no_arrival,$(call RESET_JUDGE,$(RESET_CASES)/held,none),2 sinks with no arrival)
	$(call case_tables,report_reset_nets.tcl,RESET,$(RESET_CASES)/no_clock,reset_tree.v,reset_case,reset_case_no_clock.sdc,)
	$(call expect_fail,reset_unchecked,$(call RESET_JUDGE,$(RESET_CASES)/no_clock,none),no check at all at 4)
	$(call case_tables,report_reset_nets.tcl,RESET,$(RESET_CASES)/no_trunk,reset_tree.v,reset_case,reset_case.sdc,$(CHECKS_CASES)/reset_tree_no_trunk.spef)
	$(call expect_fail,reset_unannotated,$(call RESET_JUDGE,$(RESET_CASES)/no_trunk,required),net trunk .* has no parasitics)
	$(call expect_fail,reset_wires_missing,$(call RESET_JUDGE,$(RESET_CASES)/tree,required),timed without parasitics)
	$(call case_tables,report_reset_nets.tcl,RESET,$(RESET_CASES)/none,reset_none.v,reset_case,reset_case.sdc,)
	$(call expect_fail,reset_no_pins,$(call RESET_JUDGE,$(RESET_CASES)/none,none),finds no asynchronous reset or set pin)
	@mkdir -p $(RESET_CASES)/unread
	sed '/^tied/a extra\tline' $(RESET_CASES)/tree/slow_func.tsv > $(RESET_CASES)/unread/slow_func.tsv
	$(call expect_fail,reset_unread_line,$(call RESET_JUDGE,$(RESET_CASES)/unread,none),unread line)
	$(call expect_fail,reset_missing_table,tclsh scripts/check_reset_insertion.tcl $(RESET_CASES)/tree $(RESET_LIMIT) none slow_func typ_func,no table)

check-gate-enables-cases:
	$(call case_tables,report_gate_enables.tcl,GATES,$(GATE_CASES)/clean,gate_enables.v,gate_case,gate_case.sdc,)
	$(call GATE_JUDGE,$(GATE_CASES)/clean,gate_enables.v)
	$(call case_tables,report_gate_enables.tcl,GATES,$(GATE_CASES)/late,gate_enable_late.v,gate_case,gate_case.sdc,)
	$(call expect_fail,gate_enable_late,$(call GATE_JUDGE,$(GATE_CASES)/late,gate_enable_late.v),setup -[0-9])
	$(call case_tables,report_gate_enables.tcl,GATES,$(GATE_CASES)/free,gate_enables.v,gate_case,gate_case_no_input.sdc,)
	$(call expect_fail,gate_enable_unconstrained,$(call GATE_JUDGE,$(GATE_CASES)/free,gate_enables.v),no check at u_gate_1/GATE)
	$(call expect_fail,gate_count_differs,$(call GATE_JUDGE,$(GATE_CASES)/clean,clock_gated.v),the netlist lists 1)
