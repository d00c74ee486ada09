# Flow targets of baltrum, included by the top Makefile after tools/tools.mk
#
# Each stage writes build/baltrum/STAGE.odb and .def. A stage runs again when
# the content of its inputs changes: its .inputs file holds their hashes and is
# rewritten only when one of them differs, and the stage depends on that file.

BUILD ?= build
THREADS ?= 8
FLOW_BUILD ?= $(BUILD)/baltrum
DESIGN_JSON ?= design.json
PYTHON ?= python3

# RTL from the design description, in its order
RTL_FILES ?= $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

FLOW_SCRIPTS := flow/common.tcl flow/config.tcl

export FLOW_BUILD THREADS

.PHONY: synth floorplan place cts route groute ci-flow eqcheck early signoff-early check-floorplan \
        check-floorplan-negative ci-flow-negative pictures flow-clean

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/4_place.odb $(BUILD)/flow/FAILING_PATHS.txt
cts: $(FLOW_BUILD)/5_hold.odb
route: $(FLOW_BUILD)/6_route.odb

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
eqcheck: ci-flow
	EQUIV_NETLIST=$(FLOW_BUILD)/$(CI_STAGE).v EQUIV_DIR=$(BUILD)/flow_eqcheck \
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

flow-clean:
	rm -rf $(FLOW_BUILD)
