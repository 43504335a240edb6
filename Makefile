# Hwamei-VOQ build

SHELL        := /bin/bash
include flow/level.mk
CONFIG       := signoff/$(LEVEL).toml
SIGNOFF      := signoff
SIGNOFF_JOBS ?= $(LEVEL_THREADS)
OUT          := $(BUILD)/signoff

.PHONY: all bench function early ci ci-function ci-flow ci-grade ci-derivative ci-selftest signoff clean help

all: views

help:
	@echo "make bench     testbench on the RTL (signoff: lock, design, bench)"
	@echo "make function  bench and mutants (and coverage)"
	@echo "make synth | floorplan | place | cts | route | final"
	@echo "make early     sign-off's early check on the placed database"
	@echo "make ci        the CI sequence"
	@echo "make signoff   the whole flow and the whole sign-off"
	@echo "make model     the Murphi models (outside CI)"
	@echo "LEVEL=hwamei_voq_950 with any of these builds and signs off the 950 MHz grade"
	@echo "               in build/hwamei_voq_950, and LEVEL=hwamei_voq_tc8 the eight-class"
	@echo "               derivative in build/hwamei_voq_tc8 (default LEVEL=hwamei_voq, 850 MHz, in build)"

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

# Run the CI sequence. The function checks and the flows of the three
# levels run side by side, on 4 + 5 + 3 + 3 threads of the machine's 15.
CI_JOBS ?= 4
CI_FLOW_JOBS ?= 5
CI_GRADE = hwamei_voq_950
CI_GRADE_JOBS ?= 3
CI_DERIVATIVE = hwamei_voq_tc8
CI_DERIVATIVE_JOBS ?= 3
ci-function:
	@echo "ci: sign-off function checks"
	$(MAKE) --no-print-directory function SIGNOFF_JOBS=$(CI_JOBS)

# The flow's own steps must not run in parallel, so the job server stops here
ci-flow:
	@echo "ci: flow through placement"
	$(MAKE) --no-print-directory -j 1 flow-ci NUM_CORES=$(CI_FLOW_JOBS)

# The grade's bench at its period, then its flow through placement
ci-grade:
	@echo "ci: $(CI_GRADE) configuration, bench and flow through placement"
	$(SIGNOFF) validate signoff/$(CI_GRADE).toml
	$(MAKE) --no-print-directory bench LEVEL=$(CI_GRADE) SIGNOFF_JOBS=$(CI_GRADE_JOBS)
	$(MAKE) --no-print-directory -j 1 flow-ci LEVEL=$(CI_GRADE) NUM_CORES=$(CI_GRADE_JOBS)

# The derivative's bench at eight classes, then its flow through placement
ci-derivative:
	@echo "ci: $(CI_DERIVATIVE) configuration, bench and flow through placement"
	$(SIGNOFF) validate signoff/$(CI_DERIVATIVE).toml
	$(MAKE) --no-print-directory bench LEVEL=$(CI_DERIVATIVE) SIGNOFF_JOBS=$(CI_DERIVATIVE_JOBS)
	$(MAKE) --no-print-directory -j 1 flow-ci LEVEL=$(CI_DERIVATIVE) NUM_CORES=$(CI_DERIVATIVE_JOBS)

ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=recurse ci-function ci-flow ci-grade ci-derivative
	@echo "ci: the released levels' netlists against the reference netlist"
	$(MAKE) --no-print-directory netlist-release
	$(MAKE) --no-print-directory netlist-release LEVEL=$(CI_GRADE)
	@echo "ci: early sign-off on the placed database of each level"
	$(MAKE) --no-print-directory early SIGNOFF_JOBS=$(CI_JOBS)
	$(MAKE) --no-print-directory early LEVEL=$(CI_GRADE) SIGNOFF_JOBS=$(CI_JOBS)
	$(MAKE) --no-print-directory early LEVEL=$(CI_DERIVATIVE) SIGNOFF_JOBS=$(CI_JOBS)
	@echo "ci: own checks on their bad cases"
	$(MAKE) --no-print-directory ci-selftest
	@echo "ci: done"

# Rebuild every result from the checkout, then the whole sign-off and the own checks.
# The check round (own checks and signoff run) holds the machine-wide heavy
# lock, since two check rounds side by side reached 45 GB. A heavy session
# that an own check would start inside it takes an inner lock instead of
# waiting for the outer one.
signoff: views
	flock $(HEAVY_LOCK) $(MAKE) --no-print-directory own-checks HEAVY_LOCK=$(HEAVY_LOCK).inner
	flock $(HEAVY_LOCK) $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS)

clean:
	rm -rf $(BUILD)/flow $(BUILD)/checks $(BUILD)/views build/signoff/$(LEVEL) build/model
