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

# Release 1.5's sources, patched copies of rtl/ and tb/ (repair/repair.mk)
SRC ?= $(BUILD)/repair
RTL_FILES := $(addprefix $(SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/bist_netlist.mk
include scripts/unit_tests.mk
include repair/repair.mk

.PHONY: help test signoff-function signoff handoff ci-own-checks mutant-proofs

help:
	@echo "make test          CI: sign-off's function checks of release 1.5, the new tests failing on"
	@echo "                   release 1.4's RTL, the flow through global placement with the constraint"
	@echo "                   checks, equivalence, early sign-off, floorplan checks, the unit benches"
	@echo "                   and our checks' negative cases"
	@echo "make signoff       from a clean checkout: the layout, the whole sign-off, our own checks and"
	@echo "                   the hand-off items"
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

test: signoff-function repair-bench-1p4 ci-flow equivalence early check-floorplan ci-own-checks unit-tests \
      unit-tests-negative
	@echo "make test: every step passed"

# The whole sign-off of the layout. Our own checks and the hand-off items run
# whatever the verdict, and the target fails if any of them does.
signoff: gds
	verdict=0; signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || verdict=$$?; \
	$(MAKE) --no-print-directory -k checks handoff || verdict=1; \
	exit $$verdict

# Hand-off items from the signed-off layout and sign-off's own output
handoff: views supply-reports pinout-check bist-netlist-sim layout-picture
