# Baltrum-MLR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD ?= build
LEVEL := baltrum
CONFIG := signoff/$(LEVEL).toml
THREADS ?= 8

# Sign-off's function checks that CI runs; coverage from RTL freeze on
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage
# Extra arguments of the whole run, such as --record
SIGNOFF_ARGS ?=

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

.PHONY: help test signoff-function signoff unit-tests ci-own-checks

help:
	@echo "make test          CI: sign-off's function checks, the flow through global placement,"
	@echo "                   equivalence, early sign-off, floorplan checks and our checks' negative cases"
	@echo "make signoff       the layout from a clean checkout to GDS, then the whole sign-off and our own checks"
	@echo "make unit-tests    the units' own benches"

signoff-function:
	signoff run $(CONFIG) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function -j $(THREADS)

unit-tests:
	for bench in tests/unit/*/run.sh; do sh $$bench; done

# Scan chains of the CI netlist shifted through, and each own check failing on its bad input
ci-own-checks: ci-flow
	$(MAKE) --no-print-directory check-reset-x check-scan-shift checks-negative \
	    SCAN_NETLIST=$(FLOW_BUILD)/$(CI_STAGE).v SCAN_CHAINS=$(FLOW_BUILD)/4_stitch.chains

test: signoff-function ci-flow equivalence early check-floorplan ci-own-checks
	@echo "make test: every step passed"

# Our own checks run whatever the verdict, and the target fails if either does.
signoff: gds
	verdict=0; signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || verdict=$$?; \
	$(MAKE) --no-print-directory -k checks || verdict=1; \
	exit $$verdict
