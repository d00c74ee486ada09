# Release 1.5: the repaired RTL and bench, laid out anew
#
# rtl/ and tb/ stay as release 1.3 froze them. Release 1.5's sources are
# copies in $(SRC): release 1.4's patches of eco/, then the repairs of repair/.
# The flow, the design description and sign-off all read these copies.

REPAIR_PATCHES := eco/rtl.patch eco/tb.patch repair/rtl.patch repair/tb.patch

.PHONY: repair-sources repair-bench-1p4

# Copies redone when a source or patch changes
$(SRC)/sources.inputs: FORCE
	@mkdir -p $(SRC)
	@sha256sum rtl/*.sv tb/*.sv $(REPAIR_PATCHES) repair/design.py design.json > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SRC)/design.json: $(SRC)/sources.inputs
	rm -rf $(SRC)/rtl $(SRC)/tb
	cp -r rtl tb $(SRC)/
	for patch in $(REPAIR_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(SRC) < $$patch; done
	$(PYTHON) repair/design.py --design design.json --prefix $(SRC) --out $@

repair-sources: $(SRC)/design.json

# Steps that read the copies
$(FLOW_BUILD)/1_synth.inputs signoff-function check-reset-x check-reset-x-negative bist-fourstate-sim \
    bist-netlist-zero-delay bist-netlist-slow bist-netlist-fast $(UNIT_RUNS:%=unit-run-%): $(SRC)/design.json

# Release 1.5's bench on release 1.4's RTL: every test listed in
# repair/failing_on_1p4.txt must fail there with its own message, and the same
# judgement must fail on the passing logs of release 1.5.
REPAIR14 ?= $(BUILD)/repair14
REPAIR14_OUT ?= $(BUILD)/signoff/bench_1p4
FAILING_RUN = $(PYTHON) repair/check_failing.py --list repair/failing_on_1p4.txt --logs $(1)

$(REPAIR14)/design.json: $(SRC)/sources.inputs
	rm -rf $(REPAIR14)
	mkdir -p $(REPAIR14)
	cp -r rtl tb $(REPAIR14)/
	for patch in eco/rtl.patch eco/tb.patch repair/tb.patch; do patch -s -p1 --no-backup-if-mismatch -d $(REPAIR14) < $$patch; done
	$(PYTHON) repair/design.py --design design.json --prefix $(REPAIR14) --out $@

repair-bench-1p4: $(REPAIR14)/design.json signoff-function
	signoff run $(CONFIG) -D src=$(REPAIR14) --only bench --out $(REPAIR14_OUT) -j $(FUNCTION_THREADS) \
	    > $(REPAIR14)/bench.log 2>&1 || true
	grep -E "^(PASS|FAIL|ERROR) +bench" $(REPAIR14)/bench.log
	$(call FAILING_RUN,$(REPAIR14_OUT)/bench)
	$(call expect_fail,failing_on_1p5,$(call FAILING_RUN,$(BUILD)/signoff/function/bench),not failed in)
