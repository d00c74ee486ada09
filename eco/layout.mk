# Release 1.4: the functional ECO's layout, from the patched RTL to the GDS
#
# Included by the top Makefile after flow/flow.mk and eco/eco.mk. Everything
# lands in $(ECO_FLOW); build/baltrum, the 1.3 database, is only read. Like
# flow/flow.mk, each stage redoes when the content of its inputs changes: its
# .inputs file holds their hashes and is rewritten only when one differs.
#
#   make eco-synth        patched RTL synthesized with 1.3's script, SDC and top
#   make eco-equivalence  that netlist proved equal to the patched RTL (CI)
#   make eco-endpoints    changed endpoints from the checker, new netlist against 1.3's
#   make eco-layout       the ECO on 1.3's routed database: 10_eco.odb, .def, .v, .spef, .chains
#   make eco-gds          GDS of the ECO'd database, with seal ring and fill
#   make eco-summary      before-and-after table, 10_eco.summary.txt

ECO_FLOW ?= $(ECO_BUILD)/baltrum
# Prefix of every copied cone cell and net, and of the new clock leaf
ECO_PREFIX ?= eco14_
# Repair before routing: placement estimates on every net, and a setup margin
# that covers their gap to the routed extraction on the host register paths
ECO_PARASITICS ?= placement
ECO_SETUP_MARGIN ?= 0.5
# The second repair, on the routed and extracted design, aims at this much
# setup slack: the new loads on the boundary nets cost a start path
# (haddr[3] to the stats SRAM) about 0.55 ns, which a margin of 0.1 left at
# +0.11 ns and 0.6 brings back to +0.375 ns (1.3: +0.664 ns)
ECO_ROUTED_SETUP_MARGIN ?= 0.6
ECO_ENDPOINTS_JOB := tools/eco_endpoints.sh
ECO_SCRIPTS := eco/10_eco.tcl $(FLOW_SCRIPTS) constraints/func.sdc constraints/shift.sdc
# The checker refuses paths through a link, and build/ may be one: the RTL goes
# to it relative to the project, through the real folders
ECO_RTL_REAL = $(shell realpath --relative-to=. $(ECO_RTL_FILES))
ECO_SLOW_LIBS = $(shell tclsh <(echo 'source flow/config.tcl; foreach lib $$corner_libs(slow) { puts $$lib }; \
    foreach master $$sram_masters { puts $$sram_lib($$master,slow) }'))
ECO_SCAN_MASTERS = $(shell tclsh <(echo 'source flow/config.tcl; puts [string trim $$scan_masters]'))

.PHONY: eco-synth eco-equivalence eco-endpoints eco-layout eco-gds eco-summary

eco-synth: $(ECO_FLOW)/1_synth.v
eco-endpoints: $(ECO_FLOW)/endpoints.txt
eco-layout: $(ECO_FLOW)/10_eco.odb
eco-gds: $(ECO_FLOW)/baltrum.gds
eco-summary: $(ECO_FLOW)/10_eco.summary.txt

# $(call eco_inputs,NAME,FILES,SETTINGS) keeps $(ECO_FLOW)/NAME.inputs equal to the hashes of
# FILES and the settings.
define eco_inputs
	@mkdir -p $(ECO_FLOW)
	@{ sha256sum $(2); echo "THREADS=$(THREADS) $(3)"; } > $(ECO_FLOW)/$(1).inputs.new
	@cmp -s $(ECO_FLOW)/$(1).inputs.new $(ECO_FLOW)/$(1).inputs \
	    && rm $(ECO_FLOW)/$(1).inputs.new \
	    || mv $(ECO_FLOW)/$(1).inputs.new $(ECO_FLOW)/$(1).inputs
endef

# Synthesis of the patched RTL, as flow/flow.mk synthesizes 1.3
$(ECO_FLOW)/1_synth.inputs: $(ECO_BUILD)/design.json FORCE
	$(call eco_inputs,1_synth,$(ECO_RTL_FILES) $(SYNTH_SCRIPT) flow/config.tcl constraints/func.sdc)

$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/1_synth.inputs
	mkdir -p $(ECO_FLOW)/1_synth
	SYNTH_OUT=$(ECO_FLOW)/1_synth TOP=baltrum_chip \
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=constraints/func.sdc \
	    $(SYNTH) > $(ECO_FLOW)/1_synth.log 2>&1 || { tail -20 $(ECO_FLOW)/1_synth.log; exit 1; }
	cp $(ECO_FLOW)/1_synth/netlist.v $@
	grep -E 'FLOW-040' $(ECO_FLOW)/1_synth.log

# The new netlist proved equal to the patched RTL, scan held off
eco-equivalence: $(ECO_FLOW)/1_synth.v
	EQUIV_NETLIST=$(ECO_FLOW)/1_synth.v EQUIV_DIR=$(ECO_FLOW)/equivalence \
	RTL_FILES="$(ECO_RTL_REAL)" $(EQUIV_JOB)

# Changed endpoints: the new netlist against 1.3's, from the checker's diagnosis
$(ECO_FLOW)/endpoints.inputs: $(ECO_FLOW)/1_synth.v FORCE
	@test -e $(FLOW_BUILD)/1_synth.v || { echo "no $(FLOW_BUILD)/1_synth.v: build 1.3 first (make gds)"; exit 1; }
	$(call eco_inputs,endpoints,$(ECO_FLOW)/1_synth.v $(FLOW_BUILD)/1_synth.v $(ECO_ENDPOINTS_JOB) flow/config.tcl)

$(ECO_FLOW)/endpoints.txt: $(ECO_FLOW)/endpoints.inputs
	ECO_OLD=$(FLOW_BUILD)/1_synth.v ECO_NEW=$(ECO_FLOW)/1_synth.v ECO_DIR=$(ECO_FLOW)/endpoints \
	ECO_ENDPOINTS=$@.new bash $(ECO_ENDPOINTS_JOB)
	mv $@.new $@

# Edit list: the cones of the changed endpoints in the new netlist
$(ECO_FLOW)/10_eco.edits.inputs: $(ECO_FLOW)/endpoints.txt FORCE
	$(call eco_inputs,10_eco.edits,$(ECO_FLOW)/endpoints.txt $(ECO_FLOW)/1_synth.v $(FLOW_BUILD)/1_synth.v \
	    eco/cones.py flow/config.tcl)

$(ECO_FLOW)/10_eco.edits: $(ECO_FLOW)/10_eco.edits.inputs
	$(PYTHON) eco/cones.py --netlist $(ECO_FLOW)/1_synth.v --old-netlist $(FLOW_BUILD)/1_synth.v \
	    --endpoints $(ECO_FLOW)/endpoints.txt $(addprefix --lib ,$(ECO_SLOW_LIBS)) \
	    --scan-masters "$(ECO_SCAN_MASTERS)" --prefix $(ECO_PREFIX) \
	    --points $(ECO_FLOW)/10_eco.points --out $@.new
	mv $@.new $@

# The ECO on 1.3's routed database. 1.3's results are hashed, never made
# here, so that nothing of this level writes into $(FLOW_BUILD).
$(ECO_FLOW)/10_eco.inputs: $(ECO_FLOW)/10_eco.edits FORCE
	@for file in $(FLOW_BUILD)/7_eco.odb $(FLOW_BUILD)/4_stitch.chains $(FLOW_BUILD)/7_eco.def; do \
	    test -e $$file || { echo "no $$file: build 1.3 first (make gds)"; exit 1; }; done
	$(call eco_inputs,10_eco,$(ECO_SCRIPTS) $(ECO_FLOW)/10_eco.edits $(FLOW_BUILD)/7_eco.odb $(FLOW_BUILD)/4_stitch.chains,\
	    ECO_PREFIX=$(ECO_PREFIX) ECO_PARASITICS=$(ECO_PARASITICS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    ECO_ROUTED_SETUP_MARGIN=$(ECO_ROUTED_SETUP_MARGIN))

$(ECO_FLOW)/10_eco.odb: $(ECO_FLOW)/10_eco.inputs
	FLOW_BUILD=$(ECO_FLOW) ECO_START=$(FLOW_BUILD)/7_eco.odb ECO_EDITS=$(ECO_FLOW)/10_eco.edits \
	ECO_CHAINS=$(FLOW_BUILD)/4_stitch.chains ECO_PREFIX=$(ECO_PREFIX) ECO_PARASITICS=$(ECO_PARASITICS) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_ROUTED_SETUP_MARGIN=$(ECO_ROUTED_SETUP_MARGIN) THREADS=$(THREADS) \
	    $(PNR) eco/10_eco.tcl > $(ECO_FLOW)/10_eco.log 2>&1 || { tail -20 $(ECO_FLOW)/10_eco.log; exit 1; }

# GDS of the ECO'd database, as the flow's GDS rule makes 1.3's. With 1.3's
# 3.0 um Metal2 fill squares the window (800, 800) to (1600, 1600) held
# 24.60% Metal2 against the rule's 25% (1.3: 25.24%), because the ECO's new
# Metal2 wires cut back the fill there. Squares of 3.18 um, the largest that
# leave the 0.42 um fill space on the 3.6 um grid, bring it to 25.21%.
ECO_METAL2_SQUARE := 3.18
$(ECO_FLOW)/baltrum.gds: $(ECO_FLOW)/10_eco.odb $(GDS_SCRIPTS)
	klayout -zz -r flow/8_gds_merge.py -rd def=$(ECO_FLOW)/10_eco.def -rd lefs="$(GDS_LEFS)" \
	    -rd gds_files="$(GDS_CELLS)" -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd output=$(ECO_FLOW)/8_merged.gds \
	    > $(ECO_FLOW)/8_gds.log 2>&1 || { grep -v "No mapping" $(ECO_FLOW)/8_gds.log | tail -20; exit 1; }
	die=$$(awk '/^DIEAREA/ { print $$7 / 1000; exit }' $(ECO_FLOW)/10_eco.def); \
	$(KLAYOUT_KIT) -r $(KIT_TECH)/tech/scripts/sealring.py -rd input=$(ECO_FLOW)/8_merged.gds \
	    -rd width=$$die -rd height=$$die -rd output=$(ECO_FLOW)/8_sealed.gds >> $(ECO_FLOW)/8_gds.log 2>&1
	$(KLAYOUT_KIT) -r $(KIT_TECH)/tech/scripts/filler.py -rd output_file=$(ECO_FLOW)/8_metal_fill.gds -rd no_activ \
	    $(ECO_FLOW)/8_sealed.gds >> $(ECO_FLOW)/8_gds.log 2>&1
	$(KLAYOUT_KIT) -r flow/8_gds_metal_fill.py -rd input=$(ECO_FLOW)/8_metal_fill.gds -rd metal2_square=$(ECO_METAL2_SQUARE) \
	    -rd output=$(ECO_FLOW)/8_metal_dense.gds >> $(ECO_FLOW)/8_gds.log 2>&1 || { tail -20 $(ECO_FLOW)/8_gds.log; exit 1; }
	$(KLAYOUT_KIT) -r flow/8_gds_fill.py -rd input=$(ECO_FLOW)/8_metal_dense.gds -rd output=$@.new \
	    >> $(ECO_FLOW)/8_gds.log 2>&1 || { tail -20 $(ECO_FLOW)/8_gds.log; exit 1; }
	mv $@.new $@
	grep "^8_gds" $(ECO_FLOW)/8_gds.log

# Before and after
$(ECO_FLOW)/10_eco.summary.txt: $(ECO_FLOW)/10_eco.odb eco/summary.py
	$(PYTHON) eco/summary.py --build $(ECO_FLOW) --start-def $(FLOW_BUILD)/7_eco.def --start-log $(FLOW_BUILD)/7_eco.log \
	    --utilization "$(UTILIZATION)" --out $@
	cat $@
