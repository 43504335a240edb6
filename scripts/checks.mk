# Own checks beside sign-off

FLOW_RESULTS ?= $(BUILD)/flow/results/asap7/hwamei_voq/base
CHECKS_WORK ?= $(BUILD)/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_THREADS ?= 4
OPENROAD_RUN = openroad -no_init -threads $(CHECK_THREADS) -exit

# Inputs from the flow
CHECK_FLOORPLAN_DB ?= $(FLOW_RESULTS)/2_floorplan.odb
# The hand-off is the ECO's result
CHECK_RESULTS ?= $(BUILD)/flow/results/asap7/hwamei_voq/eco
CHECK_FINAL_DB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_SDC ?= $(CHECK_RESULTS)/6_final.sdc
CHECK_SPEF ?= $(CHECK_RESULTS)/6_final.spef
CHECK_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_ABSTRACT ?= $(BUILD)/views/hwamei_voq.lef

# Kit views
CHECK_LIB_NAMES = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz \
  OA_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
check_libs = $(foreach vt,LVT RVT SLVT,$(foreach name,$(CHECK_LIB_NAMES),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(1),$(name))))
CHECK_MACRO_LIBS ?= $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
CHECK_SLOW_LIBS ?= $(call check_libs,SS) $(CHECK_MACRO_LIBS)
CHECK_FAST_LIBS ?= $(call check_libs,FF) $(CHECK_MACRO_LIBS)
CHECK_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_LEFS ?= $(CHECK_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CHECK_CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
CHECK_MACRO_MODELS ?= sim/fakeram_256x128.v sim/fakeregfile_128x64.v

# Limits from the specification
CHECK_CLOCKS ?= core_clk fab_clk
CHECK_MACROS ?= 10
# The speed grade keeps the frozen outline and reports its utilization
CHECK_UTIL_TOLERANCE ?= $(if $(filter hwamei_voq_950,$(LEVEL)),,1)
# Register mean of core_clk in release 1.0, to which the chip is balanced.
# The derivative is not a drop-in, so its mean is reported, not held.
RELEASED_LEVELS = hwamei_voq hwamei_voq_950
CHECK_REGISTER_MEAN_slow ?= $(if $(filter $(RELEASED_LEVELS),$(LEVEL)),257.8,)
CHECK_REGISTER_MEAN_fast ?= $(if $(filter $(RELEASED_LEVELS),$(LEVEL)),157.9,)
CHECK_REGISTER_MEAN_TOLERANCE ?= 10
# Release 1.0's abstract, against which each level's is compared, and the
# reserved M7 tracks: origin and pitch (um) of the track grid, every third
CHECK_REFERENCE_ABSTRACT ?= flow/levels/release_1_0.lef
CHECK_M7_TRACKS = 0.016 0.064 3
CHECK_ASPECT_TOLERANCE ?= 0.01

# Reference synthesized netlist of the released levels, without its
# source-location attributes: that of the RTL with the fold-window and
# fabric-reset repairs (rows F5 and F6 of the design review) and the ERROR
# response completed in reset (row F11), synthesized without FSM extraction
# (row F8). Both levels synthesize the same RTL with the same settings, so
# both must give it.
RELEASE_NETLIST_SHA256 ?= bd776cb967b172df63fb56b2d9335650e5addbce4abdd4886f0cf714692bd7b4

# Size that the level was planned at
COUNT_PLAN_RELEASED = planned about 50,000
COUNT_PLAN_DERIVATIVE = estimated about 62,000
CHECK_COUNT_PLAN ?= $(if $(filter hwamei_voq_tc8,$(LEVEL)),$(COUNT_PLAN_DERIVATIVE),$(COUNT_PLAN_RELEASED))

# The released levels' netlist and abstract are compared with release
# 1.0's; the derivative has its own
OWN_CHECKS = audit clock-report vt-share utilization scan-sim xprop xprop-netlist instance-count reset-starts \
  $(if $(filter $(RELEASED_LEVELS),$(LEVEL)),netlist-release compare-abstracts)

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS) audit-abstract

$(CHECKS_WORK):
	mkdir -p $@

# Product-rule audit of the routed database
audit: | $(CHECKS_WORK)
	set -o pipefail; AUDIT_DB=$(CHECK_FINAL_DB) AUDIT_LIBS="$(CHECK_SLOW_LIBS)" \
	  AUDIT_CLOCKS="$(CHECK_CLOCKS)" \
	  $(OPENROAD_RUN) scripts/audit_rules.tcl 2>&1 | tee $(CHECKS_WORK)/audit.log

# Reserved M7 tracks in the LEF abstract
audit-abstract: | $(CHECKS_WORK)
	set -o pipefail; AUDIT_DB=$(CHECK_FINAL_DB) AUDIT_ABSTRACT=$(CHECK_ABSTRACT) \
	  $(OPENROAD_RUN) scripts/audit_rules.tcl 2>&1 | tee $(CHECKS_WORK)/audit_abstract.log

# Insertion delay and skew at the slow and fast corners
# Both corners run, and the worst status is the result
clock-report: | $(CHECKS_WORK)
	set -o pipefail; result=0; for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(CHECK_SLOW_LIBS)"; else libs="$(CHECK_FAST_LIBS)"; fi; \
	  if [ $$corner = slow ]; then mean=$(CHECK_REGISTER_MEAN_slow); else mean=$(CHECK_REGISTER_MEAN_fast); fi; \
	  CLOCK_REGISTER_MEAN_PS=$$mean CLOCK_REGISTER_MEAN_TOLERANCE_PS=$(CHECK_REGISTER_MEAN_TOLERANCE) \
	  CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" CLOCK_DB=$(CHECK_FINAL_DB) \
	    CLOCK_SDC=$(CHECK_SDC) CLOCK_SPEF=$(CHECK_SPEF) CLOCK_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	    CLOCK_NAMES="$(CHECK_CLOCKS)" CLOCK_MACROS=$(CHECK_MACROS) \
	    $(OPENROAD_RUN) scripts/clock_tree.tcl 2>&1 | tee $(CHECKS_WORK)/clock_$$corner.log; \
	  status=$$?; if [ $$status -gt $$result ]; then result=$$status; fi; \
	done; exit $$result

# The synthesized netlist against the reference
netlist-release: | $(CHECKS_WORK)
	@if [ -z "$(filter $(RELEASED_LEVELS),$(LEVEL))" ]; then \
	  echo "netlist_digest: cannot run: $(LEVEL) has no released netlist"; exit 2; fi
	set -o pipefail; scripts/netlist_digest.sh $(FLOW_RESULTS)/1_2_yosys.v $(RELEASE_NETLIST_SHA256) \
	  2>&1 | tee $(CHECKS_WORK)/netlist_release.log

# The abstract against release 1.0's, pin for pin
compare-abstracts: | $(CHECKS_WORK)
	set -o pipefail; $(PYTHON_EXE) scripts/compare_abstracts.py $(CHECK_REFERENCE_ABSTRACT) \
	  $(CHECK_ABSTRACT) M7 vertical $(CHECK_M7_TRACKS) 2>&1 | tee $(CHECKS_WORK)/compare_abstracts.log

# Threshold flavours of the routed design
vt-share: | $(CHECKS_WORK)
	set -o pipefail; VT_DB=$(CHECK_FINAL_DB) \
	  $(OPENROAD_RUN) scripts/vt_share.tcl 2>&1 | tee $(CHECKS_WORK)/vt_share.log

# Utilization held at the floorplan, reported after routing
utilization: | $(CHECKS_WORK)
	set -o pipefail; UTIL_DB=$(CHECK_FLOORPLAN_DB) UTIL_LIBS="$(CHECK_SLOW_LIBS)" \
	  UTIL_TOLERANCE_PCT=$(CHECK_UTIL_TOLERANCE) UTIL_ASPECT_TOLERANCE=$(CHECK_ASPECT_TOLERANCE) \
	  $(OPENROAD_RUN) scripts/utilization.tcl 2>&1 | tee $(CHECKS_WORK)/utilization_floorplan.log
	set -o pipefail; UTIL_DB=$(CHECK_FINAL_DB) UTIL_LIBS="$(CHECK_SLOW_LIBS)" \
	  $(OPENROAD_RUN) scripts/utilization.tcl 2>&1 | tee $(CHECKS_WORK)/utilization_final.log

# Shift through every chain of the final netlist
scan-sim: | $(CHECKS_WORK)
	set -o pipefail; SCAN_NETLIST=$(CHECK_NETLIST) SCAN_LEFS="$(CHECK_LEFS)" \
	  SCAN_LIBS="$(CHECK_SLOW_LIBS)" SCAN_MODELS=$(CHECK_CELL_MODELS) \
	  SCAN_EXTRA="$(CHECK_MACRO_MODELS)" SCAN_WORK=$(CHECKS_WORK)/scan_shift \
	  $(OPENROAD_RUN) scripts/scan_shift.tcl 2>&1 | tee $(CHECKS_WORK)/scan_shift.log

# Four-state reset simulation of the RTL
xprop: | $(CHECKS_WORK)
	set -o pipefail; XPROP_CELLS=$(CHECK_CELL_MODELS) XPROP_MODELS="$(CHECK_MACRO_MODELS)" \
	  XPROP_WORK=$(CHECKS_WORK)/xprop XPROP_DESIGN=$(LEVEL_DESIGN) \
	  tclsh scripts/xprop.tcl 2>&1 | tee $(CHECKS_WORK)/xprop.log

# The same on the final netlist
xprop-netlist: | $(CHECKS_WORK)
	set -o pipefail; XPROP_FILES=$(CHECK_NETLIST) XPROP_CELLS=$(CHECK_CELL_MODELS) \
	  XPROP_MODELS="$(CHECK_MACRO_MODELS)" XPROP_WORK=$(CHECKS_WORK)/xprop_netlist \
	  tclsh scripts/xprop.tcl 2>&1 | tee $(CHECKS_WORK)/xprop_netlist.log

# Placed instances of the hand-off database by kind
instance-count: | $(CHECKS_WORK)
	set -o pipefail; COUNT_DB=$(CHECK_FINAL_DB) COUNT_PLAN="$(CHECK_COUNT_PLAN)" \
	  $(OPENROAD_RUN) scripts/instance_count.tcl 2>&1 | tee $(CHECKS_WORK)/instance_count.log

# Fabric reset from random start states on a one-slave bus
reset-starts: | $(CHECKS_WORK)
	set -o pipefail; scripts/reset_starts.sh --design $(LEVEL_DESIGN) $(CHECKS_WORK)/reset_starts 2>&1 | tee $(CHECKS_WORK)/reset_starts.log

# Windows of the die that the DRC deck ran over the level's sign-off run and
# every further draw (make drc-draw SEED=N), with those not run listed
DRC_RUN ?= build/signoff/$(LEVEL)
DRC_DRAWS ?= $(DRC_RUN) $(sort $(wildcard build/signoff/draws/$(LEVEL)/seed_*))
.PHONY: drc-draw drc-windows
drc-draw:
	@[ -n "$(SEED)" ] || { echo "drc-draw: give SEED=N"; exit 2; }
	$(SIGNOFF) run $(CONFIG) -j $(CHECK_THREADS) --only drc --seed $(SEED) \
	  --out build/signoff/draws/$(LEVEL)/seed_$(SEED)

drc-windows: | $(CHECKS_WORK)
	set -o pipefail; $(PYTHON_EXE) scripts/drc_windows.py $(CHECK_RESULTS)/6_final.gds hwamei_voq $(DRC_DRAWS) \
	  --list $(CHECKS_WORK)/drc_windows_not_run.txt 2>&1 | tee $(CHECKS_WORK)/drc_windows.log

# Run every check, and list the ones that failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Selftest: each check must fail on its bad case, and fail to run without input
SELFTEST_WORK = $(CHECKS_WORK)/selftest
SELFTEST_DEF = tests/cases/bad_block.def
SELFTEST_LEFS = $(CHECK_CELL_LEFS)
SELFTEST_LIBS = $(call check_libs,SS)

# Run one case and require its exit status and a line of its log
define expect_exit
	@echo "selftest: $(2)"; \
	$(3) > $(SELFTEST_WORK)/$(2).log 2>&1; status=$$?; \
	if [ $$status -ne $(1) ]; then \
	  tail -20 $(SELFTEST_WORK)/$(2).log; \
	  echo "selftest: $(2) exited with $$status, not $(1)"; exit 1; \
	fi; \
	if ! grep -Eq '$(4)' $(SELFTEST_WORK)/$(2).log; then \
	  tail -20 $(SELFTEST_WORK)/$(2).log; \
	  echo "selftest: $(2) printed no line matching '$(4)'"; exit 1; \
	fi; \
	grep -E '^[a-z_]+: (FAIL|cannot run)' $(SELFTEST_WORK)/$(2).log | sed 's/^/  /'
endef

own-checks-selftest:
	mkdir -p $(SELFTEST_WORK)
	$(call expect_exit,1,audit,AUDIT_DB=$(SELFTEST_DEF) AUDIT_LEFS="$(SELFTEST_LEFS)" AUDIT_LIBS="$(SELFTEST_LIBS)" AUDIT_CLOCKS=core_clk $(OPENROAD_RUN) scripts/audit_rules.tcl,FAIL: padding 6. clock_layers 6. m7_reservation 4)
	$(call expect_exit,1,audit_stacks,AUDIT_DB=$(SELFTEST_DEF) AUDIT_LEFS="$(SELFTEST_LEFS)" AUDIT_LIBS="$(SELFTEST_LIBS)" AUDIT_CLOCKS=core_clk $(OPENROAD_RUN) scripts/audit_rules.tcl,via stacks to pins: 2 stacks. 8 vias. 3 landings$$)
	$(call expect_exit,1,audit_abstract,AUDIT_DB=$(SELFTEST_DEF) AUDIT_LEFS="$(SELFTEST_LEFS)" AUDIT_ABSTRACT=tests/cases/bad_block_abstract.lef $(OPENROAD_RUN) scripts/audit_rules.tcl,FAIL: 2 shapes of the abstract)
	$(call expect_exit,2,audit_missing,AUDIT_DB=$(SELFTEST_WORK)/missing.odb $(OPENROAD_RUN) scripts/audit_rules.tcl,cannot run)
	$(call expect_exit,1,clock_tree,CLOCK_DB=$(SELFTEST_DEF) CLOCK_LEFS="$(SELFTEST_LEFS)" CLOCK_LIBS="$(SELFTEST_LIBS)" CLOCK_SDC=tests/cases/bad_block.sdc CLOCK_RC_TCL=$(PLATFORM_DIR)/setRC.tcl CLOCK_NAMES=core_clk CLOCK_REGISTER_MEAN_PS=257.8 $(OPENROAD_RUN) scripts/clock_tree.tcl,FAIL at slow: core_clk insertion .* skew .* register mean)
	$(call expect_exit,2,clock_tree_missing,CLOCK_DB=$(SELFTEST_DEF) CLOCK_LEFS="$(SELFTEST_LEFS)" CLOCK_LIBS="$(SELFTEST_LIBS)" CLOCK_NAMES=core_clk $(OPENROAD_RUN) scripts/clock_tree.tcl,cannot run: SDC)
	$(call expect_exit,1,vt_share,VT_DB=$(SELFTEST_DEF) VT_LEFS="$(SELFTEST_LEFS)" $(OPENROAD_RUN) scripts/vt_share.tcl,FAIL: SLVT is 68)
	$(call expect_exit,2,vt_share_missing,VT_DB=$(SELFTEST_WORK)/missing.odb $(OPENROAD_RUN) scripts/vt_share.tcl,cannot run)
	$(call expect_exit,1,utilization,UTIL_DB=$(SELFTEST_DEF) UTIL_LEFS="$(SELFTEST_LEFS)" UTIL_LIBS="$(SELFTEST_LIBS)" UTIL_TOLERANCE_PCT=1 UTIL_ASPECT_TOLERANCE=0.01 $(OPENROAD_RUN) scripts/utilization.tcl,FAIL: utilization .* aspect ratio)
	$(call expect_exit,2,utilization_missing,UTIL_DB=$(SELFTEST_DEF) UTIL_LEFS="$(SELFTEST_LEFS)" $(OPENROAD_RUN) scripts/utilization.tcl,cannot run: no Liberty)
	$(call expect_exit,1,scan_shift,SCAN_TOP=scan_bad SCAN_NETLIST=tests/cases/scan_bad.v SCAN_CHAINS=2 SCAN_FAB_CHAINS=1 SCAN_ASYNC_PORTS=core_rst_n SCAN_HIGH="scan_en test_mode core_rst_n" SCAN_CHECK_BITS=16 SCAN_LEFS="$(SELFTEST_LEFS)" SCAN_LIBS="$(SELFTEST_LIBS)" SCAN_MODELS=$(CHECK_CELL_MODELS) SCAN_WORK=$(SELFTEST_WORK)/scan_shift $(OPENROAD_RUN) scripts/scan_shift.tcl,SCAN chain 1: 16 bits checked after 2 cycles. [1-9])
	$(call expect_exit,1,scan_shift_chains,SCAN_TOP=scan_bad SCAN_NETLIST=tests/cases/scan_bad.v SCAN_CHAINS=2 SCAN_FAB_CHAINS=0 SCAN_ASYNC_PORTS=core_rst_n SCAN_LEFS="$(SELFTEST_LEFS)" SCAN_LIBS="$(SELFTEST_LIBS)" SCAN_MODELS=$(CHECK_CELL_MODELS) SCAN_WORK=$(SELFTEST_WORK)/scan_chains $(OPENROAD_RUN) scripts/scan_shift.tcl,chain 0 is clocked by core_clk. not fab_clk)
	$(call expect_exit,2,scan_shift_missing,SCAN_NETLIST=$(SELFTEST_WORK)/missing.v $(OPENROAD_RUN) scripts/scan_shift.tcl,cannot run)
	$(call expect_exit,1,xprop,XPROP_FILES=tests/cases/xprop_bad/hwamei_voq.sv XPROP_CELLS=$(CHECK_CELL_MODELS) XPROP_MODELS="$(CHECK_MACRO_MODELS)" XPROP_WORK=$(SELFTEST_WORK)/xprop tclsh scripts/xprop.tcl,XPROP desc_ready is unknown)
	$(call expect_exit,1,trunk_report,HOOKS_DIR=flow/hooks TRUNK_READER=pass TRUNK_REPORT=tests/cases/bad_trunk_drc.rpt $(OPENROAD_RUN) scripts/trunk_report.tcl,FLW-0975.*unparsed line)
	$(call expect_exit,1,trunk_report_missing,HOOKS_DIR=flow/hooks TRUNK_READER=pass TRUNK_REPORT=$(SELFTEST_WORK)/missing.rpt $(OPENROAD_RUN) scripts/trunk_report.tcl,FLW-0971)
	$(call expect_exit,1,trunk_repair_report,HOOKS_DIR=flow/hooks TRUNK_READER=repair TRUNK_REPORT=tests/cases/bad_trunk_drc.rpt $(OPENROAD_RUN) scripts/trunk_report.tcl,FLW-0979.*unparsed line)
	$(call expect_exit,1,trunk_repair_missing,HOOKS_DIR=flow/hooks TRUNK_READER=repair TRUNK_REPORT=$(SELFTEST_WORK)/missing.rpt $(OPENROAD_RUN) scripts/trunk_report.tcl,FLW-0978)
	$(call expect_exit,0,trunk_repair_classes,HOOKS_DIR=flow/hooks TRUNK_READER=repair TRUNK_REPORT=tests/cases/trunk_repair_drc.rpt $(OPENROAD_RUN) scripts/trunk_report.tcl,: 5 nets in markers that stand without the repair.s blockages: clknet_b clknet_d clknet_e signal.3. signal_f$$)
	$(call expect_exit,1,trunk_check_report,HOOKS_DIR=flow/hooks TRUNK_READER=check TRUNK_REPORT=tests/cases/bad_trunk_drc.rpt $(OPENROAD_RUN) scripts/trunk_report.tcl,FLW-0987.*unparsed line)
	$(call expect_exit,1,trunk_check_missing,HOOKS_DIR=flow/hooks TRUNK_READER=check TRUNK_REPORT=$(SELFTEST_WORK)/missing.rpt $(OPENROAD_RUN) scripts/trunk_report.tcl,FLW-0986)
	$(call expect_exit,0,trunk_check_places,HOOKS_DIR=flow/hooks TRUNK_READER=check TRUNK_REPORT=tests/cases/trunk_repair_drc.rpt $(OPENROAD_RUN) scripts/trunk_report.tcl,: 4 of 4 markers beside the trunk: M4 1.0000 2.0000 clknet_a; M3 3.0000 2.0000 clknet_b.signal.3.; M3 5.0000 2.0000 clknet_d; M4 7.0000 2.0000 clknet_e.signal_f$$)
	$(call expect_exit,2,xprop_missing,XPROP_DESIGN=$(SELFTEST_WORK)/missing.json tclsh scripts/xprop.tcl,cannot run)
	$(call expect_exit,1,reset_starts,scripts/reset_starts.sh --rtl tests/cases/voq_ahb_unbounded_hold.sv $(SELFTEST_WORK)/reset_starts,FAIL: [1-9][0-9]* of 200 starts failed)
	$(call expect_exit,2,reset_starts_missing,scripts/reset_starts.sh --rtl $(SELFTEST_WORK)/missing.sv $(SELFTEST_WORK)/reset_starts_missing,cannot run)
	$(call expect_exit,1,netlist_release,scripts/netlist_digest.sh tests/cases/scan_bad.v $(RELEASE_NETLIST_SHA256),FAIL: the digest is not the released)
	$(call expect_exit,2,netlist_release_missing,scripts/netlist_digest.sh $(SELFTEST_WORK)/missing.v $(RELEASE_NETLIST_SHA256),cannot run)
	$(call expect_exit,2,path_classes_missing,PATHS_RUN=$(SELFTEST_WORK)/missing $(OPENROAD_RUN) scripts/path_classes.tcl,cannot run: no sign-off timing session)
	$(call expect_exit,1,compare_abstracts,$(PYTHON_EXE) scripts/compare_abstracts.py tests/cases/abstracts/reference.lef tests/cases/abstracts/moved.lef M7 vertical 0.25 0.5 2,reserved M7 track at 1.25 is free in the reference)
	$(call expect_exit,2,compare_abstracts_unparsed,$(PYTHON_EXE) scripts/compare_abstracts.py tests/cases/abstracts/reference.lef tests/cases/abstracts/unparsed.lef M7 vertical 0.25 0.5 2,cannot run: .*unparsed line)
	$(call expect_exit,2,drc_windows_missing,$(PYTHON_EXE) scripts/drc_windows.py $(SELFTEST_WORK)/missing.gds hwamei_voq $(SELFTEST_WORK),cannot run)
	$(PYTHON_EXE) tests/cases/drc_windows/straddle.py $(SELFTEST_WORK)/drc_windows
	$(call expect_exit,2,drc_windows_no_clips,$(PYTHON_EXE) scripts/drc_windows.py $(SELFTEST_WORK)/drc_windows/die.gds bad_block $(SELFTEST_WORK)/drc_windows,holds no window)
	$(call expect_exit,2,drc_windows_straddle,$(PYTHON_EXE) scripts/drc_windows.py $(SELFTEST_WORK)/drc_windows/die.gds bad_block $(SELFTEST_WORK)/drc_windows/run,is not placed clearly)
	$(call expect_exit,2,instance_count_missing,COUNT_DB=$(SELFTEST_WORK)/missing.odb $(OPENROAD_RUN) scripts/instance_count.tcl,cannot run)
	@echo "selftest: PASS: every check failed where it must"

# Hand-off views
#
# Read the abstract, the GDS, the netlist, each corner's SPEF and Liberty
# and each mode's SDC the way the chip will read them. Every part runs and
# keeps its log, and any failure fails the target.
CHECK_VIEWS ?= $(BUILD)/views
CHECK_VIEWS_WORK ?= $(CHECKS_WORK)/views
CHECK_VIEWS_DEF ?= $(CHECK_RESULTS)/6_final.def
CHECK_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEW_CHECK_LEFS = $(filter-out $(CHECK_TECH_LEF),$(CHECK_LEFS))
view_check_libs_slow = $(CHECK_SLOW_LIBS)
view_check_libs_fast = $(CHECK_FAST_LIBS)
STA_RUN = sta -no_splash -exit

# Run one part, keep its log, and note its failure
define view_part
	echo "check-views: $(1)"; \
	$(2) 2>&1 | tee $(CHECK_VIEWS_WORK)/$(1).log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed $(1)";
endef

# Check one corner's timing: the max and min models, then the block against them
define view_timing
	$(call view_part,model_$(1),VIEWS_PART=model VIEWS_CORNER=$(1) VIEWS_WORK=$(CHECK_VIEWS_WORK) \
	  VIEWS_MODEL=$(CHECK_VIEWS)/hwamei_voq_$(1).lib VIEWS_MODEL_MIN=$(CHECK_VIEWS)/hwamei_voq_$(1)_min.lib \
	  $(STA_RUN) scripts/check_views_timing.tcl) \
	$(call view_part,block_$(1),VIEWS_PART=block VIEWS_CORNER=$(1) VIEWS_WORK=$(CHECK_VIEWS_WORK) \
	  VIEWS_LIBS="$(view_check_libs_$(1))" VIEWS_NETLIST=$(CHECK_VIEWS)/hwamei_voq.v \
	  VIEWS_SPEF=$(CHECK_VIEWS)/hwamei_voq_$(1).spef VIEWS_SDC=$(CHECK_VIEWS)/hwamei_voq_func.sdc \
	  $(STA_RUN) scripts/check_views_timing.tcl)
endef

# Check one mode's constraints
define view_constraints
	$(call view_part,sdc_$(1),VIEWS_PART=constraints VIEWS_WORK=$(CHECK_VIEWS_WORK) \
	  VIEWS_LIBS="$(CHECK_SLOW_LIBS)" VIEWS_NETLIST=$(CHECK_VIEWS)/hwamei_voq.v \
	  VIEWS_SDC=$(CHECK_VIEWS)/hwamei_voq_$(1).sdc $(STA_RUN) scripts/check_views_timing.tcl)
endef

.PHONY: check-views check-views-selftest
check-views:
	@mkdir -p $(CHECK_VIEWS_WORK); failed=""; \
	$(call view_part,abstract,VIEWS_ABSTRACT=$(CHECK_VIEWS)/hwamei_voq.lef \
	  VIEWS_NETLIST=$(CHECK_VIEWS)/hwamei_voq.v VIEWS_DEF=$(CHECK_VIEWS_DEF) \
	  VIEWS_TECH_LEF=$(CHECK_TECH_LEF) VIEWS_LEFS="$(VIEW_CHECK_LEFS)" \
	  $(OPENROAD_RUN) scripts/check_views.tcl) \
	$(call view_part,gds,$(PYTHON_EXE) scripts/check_views_gds.py $(CHECK_VIEWS)/hwamei_voq.gds \
	  $(CHECK_VIEWS_DEF) hwamei_voq) \
	$(call view_timing,slow) \
	$(call view_timing,fast) \
	$(call view_constraints,func) \
	$(call view_constraints,shift) \
	if [ -n "$$failed" ]; then echo "check-views: FAIL:$$failed"; exit 1; fi; \
	echo "check-views: PASS"

# Show that the view check fails on its bad cases, with the other selftests
VIEWS_CASES = tests/cases/bad_views
VIEWS_SELFTEST = $(SELFTEST_WORK)/views
VIEWS_CASE_BLOCK = VIEWS_TOP=bad_block VIEWS_CORNER=slow VIEWS_WORK=$(VIEWS_SELFTEST) \
  VIEWS_LIBS="$(SELFTEST_LIBS)" VIEWS_NETLIST=$(VIEWS_CASES)/block.v VIEWS_SDC=$(VIEWS_CASES)/func.sdc
VIEWS_CASE_ABSTRACT = VIEWS_TOP=bad_block VIEWS_NETLIST=$(VIEWS_CASES)/block.v \
  VIEWS_TECH_LEF=$(CHECK_TECH_LEF) VIEWS_LEFS="$(filter-out $(CHECK_TECH_LEF),$(SELFTEST_LEFS))"
own-checks-selftest: check-views-selftest

check-views-selftest:
	mkdir -p $(VIEWS_SELFTEST)
	$(call expect_exit,1,views_abstract,$(VIEWS_CASE_ABSTRACT) VIEWS_ABSTRACT=$(VIEWS_CASES)/abstract.lef VIEWS_DEF=$(SELFTEST_DEF) $(OPENROAD_RUN) scripts/check_views.tcl,edges FAIL .*desc_valid:east)
	$(call expect_exit,2,views_abstract_missing,$(VIEWS_CASE_ABSTRACT) VIEWS_ABSTRACT=$(VIEWS_CASES)/abstract.lef VIEWS_DEF=$(VIEWS_SELFTEST)/missing.def $(OPENROAD_RUN) scripts/check_views.tcl,cannot run)
	$(PYTHON_EXE) $(VIEWS_CASES)/two_tops.py $(VIEWS_SELFTEST)/two_tops.gds
	$(call expect_exit,1,views_gds,$(PYTHON_EXE) scripts/check_views_gds.py $(VIEWS_SELFTEST)/two_tops.gds $(SELFTEST_DEF) bad_block,top cells are)
	$(call expect_exit,2,views_gds_missing,$(PYTHON_EXE) scripts/check_views_gds.py $(VIEWS_SELFTEST)/missing.gds $(SELFTEST_DEF) bad_block,cannot run)
	$(call expect_exit,2,views_model_missing,VIEWS_PART=model $(VIEWS_CASE_BLOCK) VIEWS_MODEL=$(VIEWS_CASES)/model_slow.lib VIEWS_MODEL_MIN=$(VIEWS_SELFTEST)/missing.lib $(STA_RUN) scripts/check_views_timing.tcl,cannot run: VIEWS_MODEL_MIN)
	$(call expect_exit,0,views_model,VIEWS_PART=model $(VIEWS_CASE_BLOCK) VIEWS_MODEL=$(VIEWS_CASES)/model_slow.lib VIEWS_MODEL_MIN=$(VIEWS_CASES)/model_slow_min.lib $(STA_RUN) scripts/check_views_timing.tcl,model: wrote 14 values)
	$(call expect_exit,1,views_block,VIEWS_PART=block $(VIEWS_CASE_BLOCK) VIEWS_SPEF=$(VIEWS_CASES)/block.spef $(STA_RUN) scripts/check_views_timing.tcl,FAIL: 10 values beyond their tolerance)
	$(call expect_exit,1,views_hold,VIEWS_PART=block $(VIEWS_CASE_BLOCK) VIEWS_SPEF=$(VIEWS_CASES)/block.spef $(STA_RUN) scripts/check_views_timing.tcl,FAIL: 2 clock-to-output values of the hold model after the block.s earliest)
	$(call expect_exit,2,views_block_missing,VIEWS_PART=block $(VIEWS_CASE_BLOCK) VIEWS_SPEF=$(VIEWS_SELFTEST)/missing.spef $(STA_RUN) scripts/check_views_timing.tcl,cannot run)
	$(call expect_exit,1,views_constraints,VIEWS_PART=constraints $(VIEWS_CASE_BLOCK) $(STA_RUN) scripts/check_views_timing.tcl,reads other files)
	@echo "selftest: the view check failed on each bad case"
