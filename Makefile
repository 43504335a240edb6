# Hwamei-VOQ build

SHELL        := /bin/bash
CONFIG       := signoff/hwamei_voq.toml
SIGNOFF      := signoff
SIGNOFF_JOBS ?= 8
OUT          := build/signoff

.PHONY: all bench function early ci ci-selftest signoff clean help

all: views

help:
	@echo "make bench     testbench on the RTL (signoff: lock, design, bench)"
	@echo "make function  bench and mutants (and coverage)"
	@echo "make synth | floorplan | place | cts | route | final"
	@echo "make early     sign-off's early check on the placed database"
	@echo "make ci        the CI sequence"
	@echo "make signoff   the whole flow and the whole sign-off"
	@echo "make model     the Murphi models (outside CI)"

include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk

# Run the testbench on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(OUT)/bench

# Run the bench, its coverage and the mutants
function:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(OUT)/function

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Judge the placed database's constraints and taps
EARLY_ODB ?= $(FLOW_RESULTS)/3_place.odb
early:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(EARLY_ODB) --out $(OUT)/early

# Show that the project's own checks fail on their bad cases
ci-selftest:
	$(MAKE) --no-print-directory own-checks-selftest

# Run the CI sequence
ci:
	@echo "ci: sign-off function checks"
	$(MAKE) --no-print-directory function
	@echo "ci: flow through placement"
	$(MAKE) --no-print-directory flow-ci
	@echo "ci: early sign-off on the placed database"
	$(MAKE) --no-print-directory early
	@echo "ci: own checks on their bad cases"
	$(MAKE) --no-print-directory ci-selftest
	@echo "ci: done"

clean:
	rm -rf build/flow build/signoff build/model
