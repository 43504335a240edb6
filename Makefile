# Hwamei-VOQ build

SHELL        := /bin/bash
CONFIG       := signoff/hwamei_voq.toml
SIGNOFF      := signoff
SIGNOFF_JOBS ?= 8
OUT          := build/signoff

.PHONY: all bench function early ci signoff clean help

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

CI_FUNCTION_CHECKS ?= lock,design,bench,mutants

clean:
	rm -rf build/flow build/signoff build/model
