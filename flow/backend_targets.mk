# Back-end targets of the block

.PHONY: cts route final gds views

cts: synth
	$(ORFS) cts

route: trunk-pass
	$(ORFS) route

final: trunk-pass
	$(ORFS) finish

# The clock trunk pass (flow/trunk.tcl) runs in a session of its own on the
# globally routed database and writes it back with the trunk held. A stamp
# newer than the database says that the pass has run on it; a change to the
# pass's scripts reruns global routing (flow/backend.mk), and so the pass.
TRUNK_STAMP = $(FLOW_RESULTS)/5_1_grt.trunk
.PHONY: trunk-pass
trunk-pass: synth
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb
	if [ ! -f $(TRUNK_STAMP) ] || [ $(FLOW_RESULTS)/5_1_grt.odb -nt $(TRUNK_STAMP) ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trunk.tcl RUN_LOG_NAME_STEM=5_1_trunk && \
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
# signal nets that it freed beside the trunk, until a check frees none. The
# final report and GDS are written from the result, which is the hand-off.
TRUNK_REPAIR_ROUNDS ?= 4
TRUNK_CHECK_ROUNDS ?= 3
ECO_RESULTS = $(FLOW_WORK)/results/asap7/hwamei_voq/eco
ECO_LOGS = $(FLOW_WORK)/logs/asap7/hwamei_voq/eco
.PHONY: eco
eco: final
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_DRC_REPORT=$(FLOW_REPORTS)/5_route_drc.rpt
	@tail -n 1 $(ECO_LOGS)/eco.log | grep -q "^ECO: wrote"
	for round in $$(seq 1 $(TRUNK_REPAIR_ROUNDS)); do \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/trunk_repair.tcl \
	    RUN_LOG_NAME_STEM=trunk_repair_$$round TRUNK_REPAIR_ROUND=$$round || exit 1; \
	  tail -n 1 $(ECO_LOGS)/trunk_repair_$$round.log | grep -q "^Trunk repair: wrote" || exit 1; \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/trunk_reroute.tcl \
	    RUN_LOG_NAME_STEM=trunk_reroute_$$round TRUNK_REPAIR_ROUND=$$round || exit 1; \
	  tail -n 1 $(ECO_LOGS)/trunk_reroute_$$round.log | grep -q "^Trunk reroute: wrote" || exit 1; \
	  grep -Eq "^Trunk repair: (before: 0 shapes|after: 0 shapes|stalled)" \
	    $(ECO_LOGS)/trunk_repair_$$round.log && break; \
	done; true
	for round in $$(seq 1 $(TRUNK_CHECK_ROUNDS)); do \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/trunk_check.tcl \
	    RUN_LOG_NAME_STEM=trunk_check_$$round TRUNK_CHECK_ROUND=$$round || exit 1; \
	  tail -n 1 $(ECO_LOGS)/trunk_check_$$round.log | grep -q "^Trunk check: wrote" || exit 1; \
	  grep -Eq "^Trunk check: .* 0 signal nets freed" $(ECO_LOGS)/trunk_check_$$round.log && break; \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/trunk_reroute.tcl \
	    RUN_LOG_NAME_STEM=trunk_reroute_check_$$round TRUNK_REPAIR_ROUND=check_$$round || exit 1; \
	  tail -n 1 $(ECO_LOGS)/trunk_reroute_check_$$round.log | grep -q "^Trunk reroute: wrote" || exit 1; \
	done; true
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Hand-off views: GDS, LEF abstract, Liberty per corner, netlist, SPEF and
# SDC. Each Liberty view is written in a session with its corner alone.
VIEWS_DIR ?= $(CURDIR)/build/views
VIEW_ARGS = RUN_SCRIPT=$(CURDIR)/scripts/views.tcl VIEWS_DIR=$(VIEWS_DIR) \
	VIEW_ODB=$(ECO_RESULTS)/6_final.odb VIEW_SPEF=$(ECO_RESULTS)/6_final.spef \
	VIEW_SDC=$(CURDIR)/constraints/func.sdc

views: eco
	mkdir -p $(VIEWS_DIR)
	for corner in slow fast; do \
	  $(ORFS) FLOW_VARIANT=eco run $(VIEW_ARGS) VIEW_KIND=timing VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=views_$$corner; \
	  tail -n 1 $(ECO_LOGS)/views_$$corner.log | grep -q "^Views: wrote" || exit 1; \
	done
	$(ORFS) FLOW_VARIANT=eco run $(VIEW_ARGS) VIEW_KIND=layout RUN_LOG_NAME_STEM=views_layout
	@tail -n 1 $(ECO_LOGS)/views_layout.log | grep -q "^Views: wrote"
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS_DIR)/hwamei_voq.gds
	cp $(ECO_RESULTS)/6_final.v $(VIEWS_DIR)/hwamei_voq.v
	cp $(ECO_RESULTS)/6_final.spef $(VIEWS_DIR)/hwamei_voq.spef
	$(MAKE) --no-print-directory audit-abstract CHECK_FINAL_DB=$(ECO_RESULTS)/6_final.odb \
		CHECK_ABSTRACT=$(VIEWS_DIR)/hwamei_voq.lef

# Picture of the routed block
.PHONY: route-image
route-image: eco
	$(PYTHON_EXE) flow/route_image.py $(ECO_RESULTS)/6_final.gds $(FLOW_REPORTS)/6_final.png
