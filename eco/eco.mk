# Release 1.4: programmable sync thresholds as an ECO on the 1.3 routed database
#
# rtl/ and tb/ stay as release 1.3 froze them. The ECO's RTL and bench are
# copies in $(ECO_BUILD) with the patches of eco/ applied, and the design
# description of the ECO level names those copies.

ECO_BUILD ?= $(BUILD)/eco
ECO_CONFIG := signoff/baltrum_eco.toml
ECO_RTL_FILES = $(addprefix $(ECO_BUILD)/,$(RTL_FILES))
ECO_FLOW ?= $(ECO_BUILD)/baltrum
ECO_STAGE := 10_eco
ECO_SIGNOFF ?= $(BUILD)/signoff/baltrum_eco

.PHONY: eco-sources eco-signoff-function eco-bench13 signoff-1p3-function

# Copies of rtl/ and tb/ with the patches applied, redone when either changes
$(ECO_BUILD)/sources.inputs: FORCE
	@mkdir -p $(ECO_BUILD)
	@{ sha256sum rtl/*.sv tb/*.sv eco/rtl.patch eco/tb.patch eco/design.py $(DESIGN_JSON); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_BUILD)/design.json: $(ECO_BUILD)/sources.inputs
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	cp -r rtl tb $(ECO_BUILD)/
	patch -s -p1 -d $(ECO_BUILD) < eco/rtl.patch
	test ! -s eco/tb.patch || patch -s -p1 -d $(ECO_BUILD) < eco/tb.patch
	$(PYTHON) eco/design.py --design $(DESIGN_JSON) --prefix $(ECO_BUILD) --out $@

eco-sources: $(ECO_BUILD)/design.json

# The same patched RTL beside the 1.3 bench, unpatched, so that the 1.3 bench
# runs unchanged on the ECO's RTL and final netlist
ECO13_BUILD ?= $(BUILD)/eco13

$(ECO13_BUILD)/design.json: $(ECO_BUILD)/sources.inputs
	rm -rf $(ECO13_BUILD)
	mkdir -p $(ECO13_BUILD)
	cp -r rtl tb $(ECO13_BUILD)/
	patch -s -p1 -d $(ECO13_BUILD) < eco/rtl.patch
	$(PYTHON) eco/design.py --design $(DESIGN_JSON) --prefix $(ECO13_BUILD) --out $@

# Sign-off's function checks of the ECO level, as CI runs them
eco-signoff-function: $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/eco_function -j $(FUNCTION_THREADS)

# The 1.3 bench on the ECO's RTL
eco-bench13: $(ECO13_BUILD)/design.json
	signoff run $(ECO_CONFIG) -D eco=$(ECO13_BUILD) --only bench --out $(BUILD)/signoff/eco_bench13 -j $(FUNCTION_THREADS)

# The 1.3 level's own lock, design and bench
signoff-1p3-function:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/function_1p3 -j $(FUNCTION_THREADS)

# The 1.3 bench on the ECO's final netlist, by sign-off's netlist simulation
eco-gatesim13: $(ECO13_BUILD)/design.json
	signoff run $(ECO_CONFIG) -D eco=$(ECO13_BUILD) --only gatesim --out $(BUILD)/signoff/eco_gatesim13 -j $(THREADS)

# Our own checks and the hand-off items on the ECO's layout, its sign-off
# output, the patched RTL and the patched BIST bench
ECO_CHECK_VARS = FINAL_BUILD=$(ECO_FLOW) FINAL_STAGE=$(ECO_STAGE) CHECKS_FLOW=$(ECO_FLOW) \
    ROUTED_DEF=$(ECO_FLOW)/$(ECO_STAGE).def ROUTED_ODB=$(ECO_FLOW)/$(ECO_STAGE).odb \
    FINAL_NETLIST=$(ECO_FLOW)/$(ECO_STAGE).v FINAL_SPEF=$(ECO_FLOW)/$(ECO_STAGE).spef \
    PLACED_DEF=$(ECO_FLOW)/$(ECO_STAGE).def SCAN_CHAINS=$(ECO_FLOW)/$(ECO_STAGE).chains \
    COMPARE_CHAINS=$(ECO_FLOW)/$(ECO_STAGE).chains \
    SIGNOFF_OUT=$(ECO_SIGNOFF) VIEW_SIGNOFF=$(ECO_SIGNOFF) COMPARE_SIGNOFF=$(ECO_SIGNOFF) \
    CHECK_RTL="$(ECO_RTL_FILES)" BIST_BENCH="$(addprefix $(ECO_BUILD)/,$(BIST_BENCH))" \
    CHECKS_BUILD=$(ECO_BUILD)/checks BIST_BUILD=$(ECO_BUILD)/bist REPORTS=$(ECO_BUILD)/reports

.PHONY: eco-gatesim13 eco-checks eco-address-probe
eco-checks: $(ECO_BUILD)/design.json
	$(MAKE) --no-print-directory -k checks handoff eco-gatesim13 eco-address-probe $(ECO_CHECK_VARS)

# The 1.3 bench must never reach the two new addresses. A probe in a copy of
# the patched host_regs stops any run that requests them; moved to 0x08, which
# the 1.3 bench's read prefetch reaches, it must fail.
ECO_PROBE ?= $(BUILD)/eco_probe
PROBE_RUN = signoff run $(ECO_CONFIG) -D eco=$(ECO_PROBE) --only bench --out $(BUILD)/signoff/$(1) -j $(FUNCTION_THREADS)

eco-address-probe: $(ECO13_BUILD)/design.json
	rm -rf $(ECO_PROBE)
	mkdir -p $(ECO_PROBE)
	cp -r $(ECO13_BUILD)/rtl $(ECO13_BUILD)/tb $(ECO_PROBE)/
	patch -s -p1 -d $(ECO_PROBE) < tests/cases/eco_address_probe.patch
	$(PYTHON) eco/design.py --design $(DESIGN_JSON) --prefix $(ECO_PROBE) --out $(ECO_PROBE)/design.json
	$(call PROBE_RUN,eco_probe)
	sed -i "s/15'h0010, 15'h0011/15'h0008, 15'h0009/" $(ECO_PROBE)/rtl/host_regs.sv
	$(call expect_fail,eco_address_probe_0x08,$(call PROBE_RUN,eco_probe_bad),address probe: the 1.3 bench reaches 0x8)

# The patched BIST fault bench on the patched RTL in four states
.PHONY: eco-bist-fourstate
eco-bist-fourstate: $(ECO_BUILD)/design.json
	$(MAKE) --no-print-directory bist-fourstate-sim CHECK_RTL="$(ECO_RTL_FILES)" \
	    BIST_BENCH="$(addprefix $(ECO_BUILD)/,$(BIST_BENCH))" BIST_BUILD=$(ECO_BUILD)/bist
