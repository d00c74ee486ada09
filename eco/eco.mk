# Release 1.4: programmable sync thresholds as an ECO on the 1.3 routed database
#
# rtl/ and tb/ stay as release 1.3 froze them. The ECO's RTL and bench are
# copies in $(ECO_BUILD) with the patches of eco/ applied, and the design
# description of the ECO level names those copies.

ECO_BUILD ?= $(BUILD)/eco
ECO_CONFIG := signoff/baltrum_eco.toml
ECO_RTL_FILES = $(addprefix $(ECO_BUILD)/,$(RTL_FILES))

.PHONY: eco-sources eco-signoff-function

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

# Sign-off's function checks of the ECO level, as CI runs them
eco-signoff-function: $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/eco_function -j $(FUNCTION_THREADS)
