# Flow targets of baltrum, included by the top Makefile after tools/tools.mk
#
# Each stage writes build/baltrum/STAGE.odb and .def. A stage runs again when
# the content of its inputs changes: its .inputs file holds their hashes and is
# rewritten only when one of them differs, and the stage depends on that file.

BUILD ?= build
THREADS ?= 8
FLOW_BUILD ?= $(BUILD)/baltrum
# The final layout that the hand-off items and the parasitics comparison
# read, set here because the views target names it as a prerequisite
FINAL_BUILD ?= $(FLOW_BUILD)
FINAL_STAGE ?= 7_eco
DESIGN_JSON ?= design.json
PYTHON ?= python3

# RTL from the design description, in its order
RTL_FILES ?= $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

FLOW_SCRIPTS := flow/common.tcl flow/config.tcl flow/reset_tree.tcl flow/extract_rcx.tcl

export FLOW_BUILD THREADS

.PHONY: synth floorplan place cts route eco gds views groute ci-flow equivalence early signoff-early check-floorplan size-report \
        check-floorplan-negative ci-flow-negative pictures layout-picture flow-clean

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/4_place.odb $(BUILD)/flow/FAILING_PATHS.txt
cts: $(FLOW_BUILD)/5_hold.odb
route: $(FLOW_BUILD)/6_route.odb
eco: $(FLOW_BUILD)/7_eco.odb
gds: $(FLOW_BUILD)/baltrum.gds
views: $(FINAL_BUILD)/views/MANIFEST.txt

# Global routing alone, for congestion
groute: $(FLOW_BUILD)/5_hold.odb
	ROUTE_GLOBAL_ONLY=1 $(PNR) flow/6_route.tcl > $(FLOW_BUILD)/6_groute.log 2>&1 || { tail -20 $(FLOW_BUILD)/6_groute.log; exit 1; }

# Content stamps
# $(call inputs,NAME,FILES) keeps NAME.inputs equal to the hashes of FILES.
define inputs
	@mkdir -p $(FLOW_BUILD)
	@{ sha256sum $(2); echo "THREADS=$(THREADS)"; } > $(FLOW_BUILD)/$(1).inputs.new
	@cmp -s $(FLOW_BUILD)/$(1).inputs.new $(FLOW_BUILD)/$(1).inputs \
	    && rm $(FLOW_BUILD)/$(1).inputs.new \
	    || mv $(FLOW_BUILD)/$(1).inputs.new $(FLOW_BUILD)/$(1).inputs
endef

FORCE:

# Synthesis
$(FLOW_BUILD)/1_synth.inputs: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) is missing or has none"; exit 1; }
	$(call inputs,1_synth,$(RTL_FILES) $(SYNTH_SCRIPT) flow/config.tcl constraints/func.sdc)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.inputs
	mkdir -p $(FLOW_BUILD)/1_synth
	SYNTH_OUT=$(FLOW_BUILD)/1_synth TOP=baltrum_chip \
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc \
	    $(SYNTH) > $(FLOW_BUILD)/1_synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/1_synth.log; exit 1; }
	cp $(FLOW_BUILD)/1_synth/netlist.v $@
	grep -E 'FLOW-040' $(FLOW_BUILD)/1_synth.log

# Size by unit: a second synthesis that keeps the units whole, for the plan's
# size table (doc/size_by_unit.rst) only; the flow's netlist stays flat
SIZE_UNITS := baltrum_core lane lane_demod bit_unit fec_decoder access_correlator nco_derotator freq_loop \
    timing_loop phase_extract symbol_decide rx_capture slot_scheduler channel_quality radio_ctrl context_manager \
    host_regs spi_target mbist bist_collar clock_reset scan_tail
SIZE_BUILD := $(BUILD)/size_units

$(SIZE_BUILD)/stat.rpt: $(FLOW_BUILD)/1_synth.inputs
	mkdir -p $(SIZE_BUILD)
	SYNTH_OUT=$(SIZE_BUILD) TOP=baltrum_chip RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_KEEP_UNITS="$(SIZE_UNITS)" $(SYNTH) > $(SIZE_BUILD).log 2>&1 || { tail -20 $(SIZE_BUILD).log; exit 1; }

$(SIZE_BUILD)/size_by_unit.rst: $(SIZE_BUILD)/stat.rpt $(FLOW_BUILD)/1_synth.v scripts/size_by_unit.py
	$(PYTHON) scripts/size_by_unit.py --stat $< --flat-netlist $(FLOW_BUILD)/1_synth.v --out $@

# The committed table must equal a fresh one
size-report: $(SIZE_BUILD)/size_by_unit.rst
	cmp $< doc/size_by_unit.rst || { echo "doc/size_by_unit.rst differs from a fresh size report: copy $< there"; exit 1; }

# Layout stages: name and upstream result
define stage
$(FLOW_BUILD)/$(1).inputs: $(2) FORCE
	$$(call inputs,$(1),flow/$(1).tcl $(FLOW_SCRIPTS) constraints/func.sdc $(2))

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).inputs
	$(PNR) flow/$(1).tcl > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1).log; exit 1; }
endef

$(eval $(call stage,2_floorplan,$(FLOW_BUILD)/1_synth.v))
$(eval $(call stage,3_scan,$(FLOW_BUILD)/2_floorplan.odb))
$(eval $(call stage,3_pdn,$(FLOW_BUILD)/3_scan.odb))
$(eval $(call stage,4_gpl,$(FLOW_BUILD)/3_pdn.odb))
$(eval $(call stage,4_stitch,$(FLOW_BUILD)/4_gpl.odb))
$(eval $(call stage,4_place,$(FLOW_BUILD)/4_stitch.odb))
$(eval $(call stage,5_cts,$(FLOW_BUILD)/4_place.odb))
$(eval $(call stage,5_hold,$(FLOW_BUILD)/5_cts.odb))
$(eval $(call stage,6_route,$(FLOW_BUILD)/5_hold.odb))
$(eval $(call stage,7_eco,$(FLOW_BUILD)/6_route.odb))

# GDS
# The routed DEF with the layouts of the kit's cells, pads, bond pads and
# SRAMs, then the kit's seal ring round the die, then fill inside it. The kit's
# fill script does Metal1 and the top metals. Its Metal2 to Metal5 fill is too
# sparse over the routed core, so ours replaces it, and Activ and GatPoly have
# our own tiled fill, since the kit's takes hours on a die of this size.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_TECH) klayout -n sg13g2 -zz
GDS_SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
kit_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT_SRAM)/$(1)/$(2))
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
    $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(foreach macro,$(GDS_SRAMS),$(call kit_view,lef,$(macro).lef))
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
    $(foreach macro,$(GDS_SRAMS),$(call kit_view,gds,$(macro).gds))
GDS_SCRIPTS := flow/8_gds_merge.py flow/8_gds_metal_fill.py flow/8_gds_fill.py

$(FLOW_BUILD)/baltrum.gds: $(FLOW_BUILD)/7_eco.odb $(GDS_SCRIPTS)
	klayout -zz -r flow/8_gds_merge.py -rd def=$(FLOW_BUILD)/7_eco.def -rd lefs="$(GDS_LEFS)" \
	    -rd gds_files="$(GDS_CELLS)" -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd output=$(FLOW_BUILD)/8_merged.gds \
	    > $(FLOW_BUILD)/8_gds.log 2>&1 || { grep -v "No mapping" $(FLOW_BUILD)/8_gds.log | tail -20; exit 1; }
	die=$$(awk '/^DIEAREA/ { print $$7 / 1000; exit }' $(FLOW_BUILD)/7_eco.def); \
	$(KLAYOUT_KIT) -r $(KIT_TECH)/tech/scripts/sealring.py -rd input=$(FLOW_BUILD)/8_merged.gds \
	    -rd width=$$die -rd height=$$die -rd output=$(FLOW_BUILD)/8_sealed.gds >> $(FLOW_BUILD)/8_gds.log 2>&1
	$(KLAYOUT_KIT) -r $(KIT_TECH)/tech/scripts/filler.py -rd output_file=$(FLOW_BUILD)/8_metal_fill.gds -rd no_activ \
	    $(FLOW_BUILD)/8_sealed.gds >> $(FLOW_BUILD)/8_gds.log 2>&1
	$(KLAYOUT_KIT) -r flow/8_gds_metal_fill.py -rd input=$(FLOW_BUILD)/8_metal_fill.gds \
	    -rd output=$(FLOW_BUILD)/8_metal_dense.gds >> $(FLOW_BUILD)/8_gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/8_gds.log; exit 1; }
	$(KLAYOUT_KIT) -r flow/8_gds_fill.py -rd input=$(FLOW_BUILD)/8_metal_dense.gds -rd output=$@.new \
	    >> $(FLOW_BUILD)/8_gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/8_gds.log; exit 1; }
	mv $@.new $@
	grep "^8_gds" $(FLOW_BUILD)/8_gds.log

# Hand-off views
# The GDS and the parasitics are those that sign-off judged: its report must
# hold the hashes of this layout's DEF and GDS, or the views would mix two
# layouts. Each corner's timing model is written in a session of its own.
VIEW_SIGNOFF ?= $(BUILD)/signoff/baltrum
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture
view_condition.slow := slow_1p08V_125C
view_condition.typ := typ_1p20V_25C
view_condition.fast := fast_1p32V_m40C
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_SIGNOFF)/parasitics/$(view_condition.$(corner)).spef)

view_about.baltrum.gds := layout with seal ring and fill, as signed off
view_about.baltrum.lef := abstract of the die: outline, bond pads as pins, every layer blocked
view_about.baltrum.v := final netlist with pads, without bond pads, pad fillers, corners and fill cells
view_about.baltrum_slow.lib := timing model, functional mode, slow corner (1.08 V, I/O 3.0 V, 125 C)
view_about.baltrum_typ.lib := timing model, functional mode, typical corner (1.20 V, I/O 3.3 V, 25 C)
view_about.baltrum_fast.lib := timing model, functional mode, fast corner (1.32 V, I/O 3.6 V, -40 C)
view_about.baltrum_slow.spef := parasitics of sign-off, slow corner
view_about.baltrum_typ.spef := parasitics of sign-off, typical corner
view_about.baltrum_fast.spef := parasitics of sign-off, fast corner
view_about.baltrum_func.sdc := constraints, functional mode, clocks propagated
view_about.baltrum_shift.sdc := constraints, scan shift, clocks propagated
view_about.baltrum_capture.sdc := constraints, scan capture, clocks propagated
VIEW_FILES := baltrum.gds baltrum.lef baltrum.v $(foreach corner,$(VIEW_CORNERS),baltrum_$(corner).lib baltrum_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),baltrum_$(mode).sdc)

$(VIEW_SIGNOFF)/parasitics/%.spef:
	@echo "no $@: the views take sign-off's parasitics, so sign-off must have run on this layout"; exit 1

$(FINAL_BUILD)/views/MANIFEST.txt: $(FINAL_BUILD)/$(FINAL_STAGE).odb $(FINAL_BUILD)/baltrum.gds flow/9_views.tcl $(VIEW_SPEFS)
	@for layout in $(FINAL_BUILD)/$(FINAL_STAGE).def $(FINAL_BUILD)/baltrum.gds; do \
	    grep -q "$$(sha256sum < $$layout | cut -c1-64)" $(VIEW_SIGNOFF)/report.json \
	        || { echo "views: sign-off in $(VIEW_SIGNOFF) did not judge $$layout"; exit 1; }; \
	done
	rm -rf $(FINAL_BUILD)/views
	mkdir -p $(FINAL_BUILD)/views
	cp $(FINAL_BUILD)/baltrum.gds $(FINAL_BUILD)/views/baltrum.gds
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) FLOW_BUILD=$(FINAL_BUILD) FINAL_STAGE=$(FINAL_STAGE) \
	    VIEW_SPEF=$(VIEW_SIGNOFF)/parasitics/$(view_condition.$(corner)).spef \
	    $(PNR) flow/9_views.tcl > $(FINAL_BUILD)/9_views_$(corner).log 2>&1 \
	    || { tail -20 $(FINAL_BUILD)/9_views_$(corner).log; exit 1; };)
	$(foreach mode,$(VIEW_MODES),VIEW_MODE=$(mode) FLOW_BUILD=$(FINAL_BUILD) FINAL_STAGE=$(FINAL_STAGE) \
	    $(PNR) flow/9_views.tcl > $(FINAL_BUILD)/9_views_$(mode).log 2>&1 \
	    || { tail -20 $(FINAL_BUILD)/9_views_$(mode).log; exit 1; };)
	{ echo "Hand-off views of baltrum_chip: file, bytes, sha256, content"; \
	  $(foreach file,$(VIEW_FILES),printf '%s %s %s %s\n' $(file) \
	      $$(stat -c %s $(FINAL_BUILD)/views/$(file)) $$(sha256sum < $(FINAL_BUILD)/views/$(file) | cut -c1-64) \
	      "$(view_about.$(file))";) } > $@.new
	mv $@.new $@
	cat $@

# Parasitics of the flow against sign-off's
# The routed database is timed at the slow and fast corners in the functional
# and shift modes, once on the flow's extraction and once on sign-off's SPEF
# of the same layout, a session for each. The worst setup and hold slacks must
# agree within COMPARE_SLACK ns and the worst slew within COMPARE_SLEW of
# sign-off's. The database is not rebuilt here, since a rebuilt one would not
# be the layout that sign-off judged.
COMPARE_SIGNOFF ?= $(BUILD)/signoff/baltrum
COMPARE_OUT ?= $(FINAL_BUILD)/compare_parasitics
COMPARE_CHAINS ?= $(wildcard $(FLOW_BUILD)/4_stitch.chains)
COMPARE_SLACK ?= 0.05
COMPARE_SLEW ?= 0.05
COMPARE_PAIRS := slow_func slow_shift fast_func fast_shift
COMPARE_TABLES := $(foreach pair,$(COMPARE_PAIRS),$(COMPARE_OUT)/flow_$(pair).tsv $(COMPARE_OUT)/signoff_$(pair).tsv)
compare_corner = $(word 1,$(subst _, ,$(1)))
compare_mode = $(word 2,$(subst _, ,$(1)))

.PHONY: compare-parasitics compare-parasitics-layout compare-parasitics-negative

# Part of our own checks after a whole sign-off
checks: compare-parasitics

compare-parasitics: $(COMPARE_TABLES)
	tclsh scripts/compare_parasitics.tcl $(COMPARE_OUT) $(COMPARE_SLACK) $(COMPARE_SLEW) \
	    $(COMPARE_CHAINS) | tee $(COMPARE_OUT)/compare_parasitics.txt

# A whole sign-off run records the DEF's hash. A run of some checks only
# names the DEF that it read, which must not have changed since.
compare-parasitics-layout:
	@test -e $(FINAL_BUILD)/$(FINAL_STAGE).odb || { echo "compare-parasitics: no $(FINAL_BUILD)/$(FINAL_STAGE).odb"; exit 1; }
	@grep -q "$$(sha256sum < $(FINAL_BUILD)/$(FINAL_STAGE).def | cut -c1-64)" $(COMPARE_SIGNOFF)/report.json \
	    || { grep -qF '"$(abspath $(FINAL_BUILD)/$(FINAL_STAGE).def)"' $(COMPARE_SIGNOFF)/layout/export.tcl \
	         && test $(COMPARE_SIGNOFF)/layout/final.odb -nt $(FINAL_BUILD)/$(FINAL_STAGE).def; } \
	    || { echo "compare-parasitics: sign-off in $(COMPARE_SIGNOFF) did not judge $(FINAL_BUILD)/$(FINAL_STAGE).def"; exit 1; }

$(COMPARE_OUT)/flow_%.tsv: compare-parasitics-layout FORCE
	@mkdir -p $(COMPARE_OUT)
	ROUTED_DB=$(FINAL_BUILD)/$(FINAL_STAGE).odb ROUTED_CORNER=$(call compare_corner,$*) ROUTED_MODE=$(call compare_mode,$*) \
	ROUTED_OUT=$@ $(PNR) scripts/time_routed.tcl > $(COMPARE_OUT)/flow_$*.log 2>&1 \
	    || { tail -20 $(COMPARE_OUT)/flow_$*.log; exit 1; }

$(COMPARE_OUT)/signoff_%.tsv: compare-parasitics-layout FORCE
	@mkdir -p $(COMPARE_OUT)
	ROUTED_DB=$(FINAL_BUILD)/$(FINAL_STAGE).odb ROUTED_CORNER=$(call compare_corner,$*) ROUTED_MODE=$(call compare_mode,$*) \
	ROUTED_SPEF=$(COMPARE_SIGNOFF)/parasitics/$(view_condition.$(call compare_corner,$*)).spef \
	ROUTED_OUT=$@ $(PNR) scripts/time_routed.tcl > $(COMPARE_OUT)/signoff_$*.log 2>&1 \
	    || { tail -20 $(COMPARE_OUT)/signoff_$*.log; exit 1; }

# The comparison must fail on tables that are 60 ps and 8% apart.
checks-negative: compare-parasitics-negative
compare-parasitics-negative:
	@mkdir -p $(BUILD)/checks
	@if tclsh scripts/compare_parasitics.tcl tests/cases/parasitics > $(BUILD)/checks/compare_parasitics_bad.out 2>&1; then \
	    cat $(BUILD)/checks/compare_parasitics_bad.out; echo "compare-parasitics-negative: the bad tables passed"; exit 1; fi
	@grep "^compare-parasitics:" $(BUILD)/checks/compare_parasitics_bad.out
	@grep -q "worst setup differs by +0.0600 ns" $(BUILD)/checks/compare_parasitics_bad.out \
	    && grep -q "worst slew differs by +8.0%" $(BUILD)/checks/compare_parasitics_bad.out \
	    && echo "compare-parasitics-negative: fails as it should"

# Setup misses after placement, for the RTL owners: slack, logic depth, ends
$(BUILD)/flow/FAILING_PATHS.txt: $(FLOW_BUILD)/4_place.odb
	mkdir -p $(dir $@)
	cp $(FLOW_BUILD)/4_place.failing.txt $@
	@echo "$$(($$(wc -l < $@) - 1)) failing paths in $@"

# What CI runs: through global placement and stitching, then the checks of
# constraints in every mode, macros and supplies
CI_STAGE ?= 4_stitch
ci-flow: $(FLOW_BUILD)/$(CI_STAGE).odb
	for mode in func shift capture; do \
	    CI_STAGE=$(CI_STAGE) CI_MODE=$$mode $(PNR) flow/ci_checks.tcl > $(FLOW_BUILD)/ci_$$mode.log 2>&1 \
	        || { grep -E '^ci:|Error' $(FLOW_BUILD)/ci_$$mode.log | tail -30; exit 1; }; \
	    $(PNR_LOG_CHECK) $(FLOW_BUILD)/ci_$$mode.log; \
	done

# The netlist that ci-flow wrote, proved equal to the RTL with scan held off
equivalence: ci-flow
	EQUIV_NETLIST=$(FLOW_BUILD)/$(CI_STAGE).v EQUIV_DIR=$(BUILD)/flow_equivalence \
	RTL_FILES="$(RTL_FILES)" $(EQUIV_JOB)

# Sign-off's early checks on the DEF that CI placed
early: ci-flow
	signoff run signoff/baltrum.toml --early $(FLOW_BUILD)/$(CI_STAGE).def
signoff-early: early

# Floorplan and scan targets held against the placed design
check-floorplan: ci-flow
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/$(CI_STAGE).def --config flow/config.tcl \
	    --json $(FLOW_BUILD)/check_floorplan.json
	$(MAKE) --no-print-directory check-floorplan-negative ci-flow-negative

# The check must fail on a floorplan or setting that breaks its rules.
check-floorplan-negative: ci-flow
	$(PYTHON) scripts/check_floorplan_negative.py --def $(FLOW_BUILD)/$(CI_STAGE).def --config flow/config.tcl \
	    --work $(FLOW_BUILD)/negative tests/cases/floorplan_*.case

# The log check must fail on a constraint that names nothing.
ci-flow-negative: ci-flow
	CI_STAGE=$(CI_STAGE) CI_MODE=func CI_EXTRA_SDC=tests/cases/ci_unmatched_constraint.sdc \
	    $(PNR) flow/ci_checks.tcl > $(FLOW_BUILD)/ci_negative.log 2>&1
	@if $(PNR_LOG_CHECK) $(FLOW_BUILD)/ci_negative.log > $(FLOW_BUILD)/ci_negative.out 2>&1; then \
	    echo "ci-flow-negative: an unmatched constraint passed the log check"; exit 1; \
	fi
	@grep -q "u_core/u_no_such_unit" $(FLOW_BUILD)/ci_negative.out && \
	    echo "ci-flow-negative: the log check rejects an unmatched constraint"

# Layout picture of the placed design, and the global router's congestion
pictures: $(FLOW_BUILD)/4_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/4_place.def PICTURE_OUT=$(FLOW_BUILD)/4_place.png \
	    openroad -exit flow/picture.tcl > $(FLOW_BUILD)/pictures.log 2>&1
	test -e $(FLOW_BUILD)/6_route.congestion.rpt || { echo "no congestion report: run make groute first"; exit 1; }
	$(PYTHON) scripts/congestion_map.py --report $(FLOW_BUILD)/6_route.congestion.rpt \
	    --def $(FLOW_BUILD)/4_place.def --config flow/config.tcl --out $(FLOW_BUILD)/6_groute.congestion.png

# The routed chip before fill, with seal ring and pads, as runs/layout.png shows it
layout-picture: $(FINAL_BUILD)/baltrum.gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/gds_picture.py -rd gds_in=$(FINAL_BUILD)/8_sealed.gds \
	    -rd lyp_in=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd png_out=$(FINAL_BUILD)/layout.png

flow-clean:
	rm -rf $(FLOW_BUILD)

# Power of a placed stage with the workload's activity from a sign-off power
# run (its activity/activity.tcl), before routing
POWER_STAGE ?= 5_hold
estimate-power:
	POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_OUT=$(FLOW_BUILD)/$(POWER_STAGE).power.rpt \
	    $(PNR) scripts/estimate_power.tcl > $(FLOW_BUILD)/$(POWER_STAGE).power.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/$(POWER_STAGE).power.log; exit 1; }
	cat $(FLOW_BUILD)/$(POWER_STAGE).power.rpt
