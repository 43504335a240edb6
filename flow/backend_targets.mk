# Back-end targets of the block

.PHONY: cts route final gds views

cts: synth
	$(ORFS) cts

route: trunk-pass
	$(ORFS_HEAVY) route

final: trunk-pass
	$(ORFS_HEAVY) finish

# The clock trunk pass (flow/trunk.tcl) runs in a session of its own on the
# globally routed database and writes it back with the trunk held. A stamp
# newer than the database says that the pass has run on it; a change to the
# pass's scripts reruns global routing (flow/backend.mk), and so the pass.
TRUNK_STAMP = $(FLOW_RESULTS)/5_1_grt.trunk
.PHONY: trunk-pass
trunk-pass: synth
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb
	if [ ! -f $(TRUNK_STAMP) ] || [ $(FLOW_RESULTS)/5_1_grt.odb -nt $(TRUNK_STAMP) ]; then \
	  $(ORFS_HEAVY) run RUN_SCRIPT=$(CURDIR)/flow/trunk.tcl RUN_LOG_NAME_STEM=5_1_trunk && \
	  tail -n 1 $(FLOW_LOGS)/5_1_trunk.log | grep -q "^Trunk: wrote" && touch $(TRUNK_STAMP); \
	fi
	test -f $(TRUNK_STAMP) && test ! $(FLOW_RESULTS)/5_1_grt.odb -nt $(TRUNK_STAMP)

gds: synth
	$(ORFS) gds

# ECO on the routed database, as a flow variant of its own: timing repair,
# and the nets of any marker that detailed routing left. Then rounds of the
# clock trunk repair (flow/trunk_repair.tcl), each followed by the routing of
# the signal nets that it freed (flow/trunk_reroute.tcl), each in a session
# of its own on the last one's result, until no trunk shape is off M5 and M6
# or a round mends none and frees none. Then rounds of the router's check of
# the block (flow/trunk_check.tcl), each followed by the routing of the
# signal nets that it freed beside the trunk, until a check frees none. Then
# the register mean of core_clk is brought back within its bound of release
# 1.0's where routing moved it out (flow/clock_mean.tcl, by Vt alone). The
# final report and GDS are written from the result, which is the hand-off.
TRUNK_REPAIR_ROUNDS ?= 6
# A check round that finds a marker between two trunk nets marks both, and if
# the repair keeps one's old wire, the next marks the other alone: on the
# closure database that took three check rounds, the third finding nothing.
TRUNK_CHECK_ROUNDS ?= 5
ECO_RESULTS = $(FLOW_WORK)/results/asap7/hwamei_voq/eco
ECO_LOGS = $(FLOW_WORK)/logs/asap7/hwamei_voq/eco
.PHONY: eco
eco: final
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/
	$(ORFS_HEAVY) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_DRC_REPORT=$(FLOW_REPORTS)/5_route_drc.rpt
	@tail -n 1 $(ECO_LOGS)/eco.log | grep -q "^ECO: wrote"
	for round in $$(seq 1 $(TRUNK_REPAIR_ROUNDS)); do \
	  $(ORFS_HEAVY) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/trunk_repair.tcl \
	    RUN_LOG_NAME_STEM=trunk_repair_$$round TRUNK_REPAIR_ROUND=$$round || exit 1; \
	  tail -n 1 $(ECO_LOGS)/trunk_repair_$$round.log | grep -q "^Trunk repair: wrote" || exit 1; \
	  $(ORFS_HEAVY) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/trunk_reroute.tcl \
	    RUN_LOG_NAME_STEM=trunk_reroute_$$round TRUNK_REPAIR_ROUND=$$round || exit 1; \
	  tail -n 1 $(ECO_LOGS)/trunk_reroute_$$round.log | grep -q "^Trunk reroute: wrote" || exit 1; \
	  grep -Eq "^Trunk repair: (before: 0 shapes|after: 0 shapes)" \
	    $(ECO_LOGS)/trunk_repair_$$round.log && break; \
	done; true
	for round in $$(seq 1 $(TRUNK_CHECK_ROUNDS)); do \
	  $(ORFS_HEAVY) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/trunk_check.tcl \
	    RUN_LOG_NAME_STEM=trunk_check_$$round TRUNK_CHECK_ROUND=$$round || exit 1; \
	  tail -n 1 $(ECO_LOGS)/trunk_check_$$round.log | grep -q "^Trunk check: wrote" || exit 1; \
	  grep -Eq "^Trunk check: .* 0 signal nets freed .* 0 trunk nets marked" $(ECO_LOGS)/trunk_check_$$round.log && break; \
	  if ! grep -Eq "^Trunk check: .* 0 trunk nets marked" $(ECO_LOGS)/trunk_check_$$round.log; then \
	    $(ORFS_HEAVY) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/trunk_repair.tcl \
	      RUN_LOG_NAME_STEM=trunk_repair_check_$$round TRUNK_REPAIR_ROUND=check_$$round || exit 1; \
	    tail -n 1 $(ECO_LOGS)/trunk_repair_check_$$round.log | grep -q "^Trunk repair: wrote" || exit 1; \
	  fi; \
	  $(ORFS_HEAVY) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/trunk_reroute.tcl \
	    RUN_LOG_NAME_STEM=trunk_reroute_check_$$round TRUNK_REPAIR_ROUND=check_$$round || exit 1; \
	  tail -n 1 $(ECO_LOGS)/trunk_reroute_check_$$round.log | grep -q "^Trunk reroute: wrote" || exit 1; \
	done; true
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/clock_mean.tcl RUN_LOG_NAME_STEM=clock_mean \
		CLOCK_MEAN_TARGET_PS=$(CHECK_REGISTER_MEAN_slow) CLOCK_MEAN_TOLERANCE_PS=$(CHECK_REGISTER_MEAN_TOLERANCE)
	@tail -n 1 $(ECO_LOGS)/clock_mean.log | grep -q "^Clock mean: done"
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Hand-off views from the ECO's result: GDS, LEF abstract, a max and a min
# Liberty model and SPEF per corner, netlist, and SDC per mode. Each corner's
# models and SPEF are written in a session with that corner alone, then each
# mode's SDC in a session with both corners. The views are checked last.
VIEWS_DIR ?= $(CURDIR)/$(BUILD)/views
VIEW_RESULTS ?= $(ECO_RESULTS)
VIEW_ARGS = FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/scripts/views.tcl VIEWS_DIR=$(VIEWS_DIR) \
	VIEW_ODB=$(VIEW_RESULTS)/6_final.odb
VIEW_CORNERS = slow fast
VIEW_MODES = func shift
.PHONY: write-views

views: eco
	$(MAKE) --no-print-directory write-views

write-views:
	mkdir -p $(VIEWS_DIR)
	for corner in $(VIEW_CORNERS); do \
	  models="$(VIEWS_DIR)/hwamei_voq_$$corner.lib $(VIEWS_DIR)/hwamei_voq_$${corner}_min.lib"; \
	  rm -f $$models; \
	  $(ORFS) run $(VIEW_ARGS) VIEW_KIND=timing VIEW_CORNER=$$corner \
	    VIEW_SDC=$(CURDIR)/constraints/func.sdc RUN_LOG_NAME_STEM=views_$$corner; \
	  tail -n 1 $(ECO_LOGS)/views_$$corner.log | grep -q "^Views: wrote" || exit 1; \
	  for model in $$models; do test -s $$model || exit 1; done; \
	done
	for mode in $(VIEW_MODES); do \
	  $(ORFS) run $(VIEW_ARGS) VIEW_KIND=constraints VIEW_MODE=$$mode \
	    VIEW_SDC=$(CURDIR)/constraints/$$mode.sdc RUN_LOG_NAME_STEM=views_$$mode; \
	  tail -n 1 $(ECO_LOGS)/views_$$mode.log | grep -q "^Views: wrote" || exit 1; \
	done
	$(ORFS) run $(VIEW_ARGS) VIEW_KIND=layout RUN_LOG_NAME_STEM=views_layout
	@tail -n 1 $(ECO_LOGS)/views_layout.log | grep -q "^Views: wrote"
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS_DIR)/hwamei_voq.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEWS_DIR)/hwamei_voq.v
	$(MAKE) --no-print-directory audit-abstract CHECK_FINAL_DB=$(VIEW_RESULTS)/6_final.odb \
		CHECK_ABSTRACT=$(VIEWS_DIR)/hwamei_voq.lef
	$(MAKE) --no-print-directory check-views CHECK_RESULTS=$(VIEW_RESULTS) CHECK_VIEWS=$(VIEWS_DIR)

# Picture of the routed block
.PHONY: route-image
route-image: eco
	$(PYTHON_EXE) flow/route_image.py $(ECO_RESULTS)/6_final.gds $(FLOW_REPORTS)/6_final.png

# Picture for the README from the hand-off database: macros, cells by unit
# and the core_clk trunk
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/hwamei_voq/eco
PICTURE_ODB ?= $(ECO_RESULTS)/6_final.odb
PICTURE_DATA = $(ECO_REPORTS)/layout_boxes.txt
.PHONY: layout-picture
layout-picture:
	$(ORFS) run FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/layout_picture.tcl \
		RUN_LOG_NAME_STEM=layout_picture PICTURE_ODB=$(PICTURE_ODB) PICTURE_DATA=$(PICTURE_DATA)
	@tail -n 1 $(ECO_LOGS)/layout_picture.log | grep -q "^Layout picture: wrote"
	$(PYTHON_EXE) flow/layout_picture.py $(PICTURE_DATA) $(ECO_REPORTS)/layout.png
