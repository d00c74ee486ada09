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

# The extra bench's run of the same sources, as the bench of a design description of its own
$(REPAIR14)x/design.json: $(REPAIR14)/design.json
	rm -rf $(REPAIR14)x
	mkdir -p $(REPAIR14)x
	cp -r $(REPAIR14)/tb $(REPAIR14)x/
	$(PYTHON) repair/design.py --design design.json --prefix $(REPAIR14) --out $@ --extra-bench +test=dpsk_flat_centres

repair-bench-1p4: $(REPAIR14)/design.json $(REPAIR14)x/design.json signoff-function
	rm -rf $(REPAIR14_OUT) && mkdir -p $(REPAIR14_OUT)/logs
	signoff run $(CONFIG) -D src=$(REPAIR14) --only bench --out $(REPAIR14_OUT)/main -j $(FUNCTION_THREADS) \
	    > $(REPAIR14_OUT)/main.log 2>&1 || true
	signoff run $(CONFIG) -D src=$(REPAIR14)x --only bench --out $(REPAIR14_OUT)/extra -j $(FUNCTION_THREADS) \
	    > $(REPAIR14_OUT)/extra.log 2>&1 || true
	grep -E "^(PASS|FAIL|ERROR) +bench" $(REPAIR14_OUT)/main.log $(REPAIR14_OUT)/extra.log
	cp $(REPAIR14_OUT)/main/bench/run.*.log $(REPAIR14_OUT)/extra/bench/run.*.log $(REPAIR14_OUT)/logs/
	$(call FAILING_RUN,$(REPAIR14_OUT)/logs)
	$(call expect_fail,failing_on_1p5,$(call FAILING_RUN,$(BUILD)/signoff/function/bench),not failed in)
