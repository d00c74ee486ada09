# Baltrum-MLR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD ?= build
LEVEL := baltrum
CONFIG := signoff/$(LEVEL).toml
THREADS ?= 8
# The function checks repeat at any thread count, so CI gives them every core
FUNCTION_THREADS ?= $(THREADS)

# Sign-off's function checks that CI runs; coverage from RTL freeze on
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage
# Extra arguments of the whole run, such as --record
SIGNOFF_ARGS ?=

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/bist_netlist.mk
include scripts/unit_tests.mk
include eco/eco.mk
include eco/layout.mk

.PHONY: help test signoff-function signoff signoff-1p3 handoff ci-own-checks mutant-proofs

help:
	@echo "make test          CI: sign-off's function checks of the ECO level (release 1.4), the patched"
	@echo "                   netlist against the patched RTL, lock, design and bench of the 1.3 level,"
	@echo "                   the 1.3 flow through global placement, equivalence, early sign-off,"
	@echo "                   floorplan checks, the unit benches and our checks' negative cases"
	@echo "make signoff       from a clean checkout: the 1.3 layout, the ECO on it, the ECO level's whole"
	@echo "                   sign-off, our own checks and the hand-off items on the ECO's layout"
	@echo "make signoff-1p3   the 1.3 level's own whole sign-off, checks and hand-off items"
	@echo "make unit-tests    the units' own benches, every case, against tests/unit/listed_misses.txt"
	@echo "make mutant-proofs the survivors said to change no output, each against the RTL from reset"

signoff-function:
	signoff run $(CONFIG) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function -j $(FUNCTION_THREADS)

# One line per mutant; fails unless every listed proof passes
mutant-proofs:
	MUTANT_PROOF_DIR=$(BUILD)/mutant-proofs THREADS=$(THREADS) bash $(MUTANT_PROOFS)

# Scan chains of the CI netlist shifted through, the pinout of the placed pads, BIST against faulty
# memories on the RTL in four states, and each own check failing on its bad input
ci-own-checks: ci-flow
	$(MAKE) --no-print-directory check-reset-x check-scan-shift checks-negative pinout-check bist-fourstate-sim \
	    SCAN_NETLIST=$(FLOW_BUILD)/$(CI_STAGE).v SCAN_CHAINS=$(FLOW_BUILD)/4_stitch.chains \
	    ROUTED_DEF=$(FLOW_BUILD)/$(CI_STAGE).def

# Release 1.4: the function checks of the ECO level, the patched netlist proved
# equal to the patched RTL, and the 1.3 level's lock, design and bench; then
# the 1.3 flow's checks as before
test: eco-signoff-function eco-equivalence eco-bist-fourstate signoff-1p3-function ci-flow equivalence early check-floorplan \
      ci-own-checks unit-tests unit-tests-negative
	@echo "make test: every step passed"

# Release 1.4: the 1.3 database from the unchanged flow, the ECO on it, then
# the ECO level's sign-off. Our own checks and the hand-off items run on the
# ECO's layout whatever the verdict, and the target fails if any of them does.
signoff: gds
	$(MAKE) --no-print-directory $(ECO_FLOW)/baltrum.gds $(ECO_FLOW)/10_eco.summary.txt $(ECO_BUILD)/design.json
	verdict=0; signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || verdict=$$?; \
	$(MAKE) --no-print-directory eco-checks || verdict=1; \
	exit $$verdict

# The 1.3 level's own sign-off, on its own layout
signoff-1p3: gds
	verdict=0; signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || verdict=$$?; \
	$(MAKE) --no-print-directory -k checks handoff || verdict=1; \
	exit $$verdict

# Hand-off items from the signed-off layout and sign-off's own output
handoff: views supply-reports pinout-check bist-netlist-sim layout-picture
