# Flow targets for the block

include $(dir $(lastword $(MAKEFILE_LIST)))level.mk
FLOW_WORK ?= $(CURDIR)/$(BUILD)/flow
# The flow reads its inputs from a mirror that changes only where their
# content does (scripts/sync_inputs.sh), so stages are redone by content
FLOW_INPUTS ?= $(FLOW_WORK)/inputs
FLOW_INPUT_PATHS = flow constraints rtl design.json
FLOW_CONFIG ?= $(FLOW_INPUTS)/flow/config.mk
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/hwamei_voq/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/hwamei_voq/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/hwamei_voq/base
NUM_CORES ?= $(LEVEL_THREADS)

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# list is passed on the command line, where it wins.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

ORFS_ARGS = --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) LEVEL=$(LEVEL) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)
ORFS = scripts/sync_inputs.sh $(FLOW_INPUTS) $(FLOW_INPUT_PATHS) && $(MAKE) $(ORFS_ARGS)

# Sessions that take 15 to 25 GB (the trunk pass, detailed routing and the
# ECO's sessions) hold a lock that every build on the machine shares. Two
# builds side by side otherwise ran their check rounds together, reached
# 45 GB of the machine's 47, and one of them was killed.
HEAVY_LOCK ?= /tmp/hwamei_voq.heavy.lock
ORFS_HEAVY = scripts/sync_inputs.sh $(FLOW_INPUTS) $(FLOW_INPUT_PATHS) && \
	flock $(HEAVY_LOCK) $(MAKE) $(ORFS_ARGS)

.PHONY: synth floorplan place flow-ci check-floorplan check-floorplan-selftest place-report

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: synth
	$(ORFS) place

# Pins of release 1.0, which the grade keeps, from that release's final
# database in the 850 MHz level's build
RELEASE_DB ?= build/flow/results/asap7/hwamei_voq/eco/6_final.odb
.PHONY: release-pins
release-pins:
	PINS_DB=$(RELEASE_DB) PINS_OUT=flow/levels/release_1_0_pins.tcl \
		openroad -no_init -threads 1 -exit scripts/write_pins.tcl

# CI runs the flow through detailed placement, which includes the checks
# after global placement, and then the floorplan check and its bad case.
# Padding can only be judged on a legal placement.
flow-ci: synth
	$(ORFS) place
	$(MAKE) --no-print-directory -f flow/flow.mk check-floorplan LEVEL=$(LEVEL)
	$(MAKE) --no-print-directory -f flow/flow.mk check-floorplan-selftest LEVEL=$(LEVEL)

# The check's last line is its verdict, so a crash part way fails too
CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb
CHECK_SDC ?= $(FLOW_RESULTS)/3_place.sdc
CHECK_LOG ?= check_floorplan
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=$(CHECK_LOG) CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(CHECK_SDC) \
		CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb $(CHECK_FLOORPLAN_ARGS)
	@tail -n 1 $(FLOW_LOGS)/$(CHECK_LOG).log | grep -qx "floorplan check: PASS"

# The check must reject a placed design with a pin on the wrong edge
SELFTEST_ODB = $(FLOW_WORK)/selftest/floorplan_wrong_edge.odb
check-floorplan-selftest:
	mkdir -p $(dir $(SELFTEST_ODB))
	BAD_INPUT=$(CHECK_ODB) BAD_OUTPUT=$(SELFTEST_ODB) \
		openroad -no_init -threads 1 -exit tests/cases/floorplan_wrong_edge.tcl
	if $(MAKE) --no-print-directory -f flow/flow.mk check-floorplan LEVEL=$(LEVEL) CHECK_ODB=$(SELFTEST_ODB) \
		CHECK_SDC=$(CHECK_SDC) CHECK_LOG=check_floorplan_selftest; then \
		echo "floorplan check selftest: FAIL, the bad case passed"; exit 1; fi
	grep -q "floorplan check: pin_sides FAIL" $(FLOW_LOGS)/check_floorplan_selftest.log
	@echo "floorplan check selftest: PASS, the wrong edge was rejected"
	if $(MAKE) --no-print-directory -f flow/flow.mk check-floorplan LEVEL=$(LEVEL) \
		CHECK_FLOORPLAN_ARGS=FLOORPLAN_VOQS=16 CHECK_LOG=check_floorplan_selftest_voqs; then \
		echo "floorplan check selftest: FAIL, a build of another class count passed"; exit 1; fi
	grep -q "floorplan check: voq_clock_gates FAIL" $(FLOW_LOGS)/check_floorplan_selftest_voqs.log
	@echo "floorplan check selftest: PASS, the VOQ clock gates of another class count were rejected"

# Timing at the slow corner in functional mode, size, and the picture
PYTHON_EXE ?= python3
place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report \
		REPORT_ODB=$(FLOW_RESULTS)/3_place.odb
	@tail -n 1 $(FLOW_LOGS)/place_report.log | grep -q "^Placement report: written"
	$(PYTHON_EXE) flow/place_image.py $(FLOW_REPORTS)/3_place_boxes.txt $(FLOW_REPORTS)/3_place.png

# Worst placed paths by class at the slow corner in functional mode, with
# the paths that grow with NUM_TC
.PHONY: place-paths
place-paths:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/path_classes.tcl RUN_LOG_NAME_STEM=place_paths \
		PATHS_ODB=$(FLOW_RESULTS)/3_place.odb PATHS_SDC=$(CURDIR)/constraints/func.sdc
	@tail -n 1 $(FLOW_LOGS)/place_paths.log | grep -q "^path_classes: done"

include flow/backend_targets.mk
