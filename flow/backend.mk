# Hwamei-VOQ back-end settings

# Clock tree. The trunk takes BUFx12f and BUFx16f in LVT. Against a tree of
# BUFx24, these cut the slow-corner register arrival from 415 to 382 ps and
# its spread from 87 to 68 ps, because most stages drive only two to five
# loads. The tree is built to the clock gates and the ungated flops only.
# Each gate drives at most CLOCK_GATE_SPLIT_SIZE flops with no buffer.
# The tree builder's dummy loads (296 INVx1 cells on trunk nets in the third
# run) are left out: each one added a pin to a trunk net, and the router
# reached those pins through M2 to M4, 193 of the 942 shapes that broke the
# clock-layer rule.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -clk_nets {core_clk fab_clk}
export CLOCK_GATE_SPLIT_SIZE = 12
# A gate's flops spread at most this far (width plus height, um). Eight
# next-pointer flops over 35 x 20 um with the gate at one end gave 92 ps of
# clock slew at TT, against 60.
export CLOCK_GATE_SPAN = 40
# Farthest leaf buffer from its trunk driver before the net is cut (um).
# Fanout buffers at the west edge drove 12 leaf buffers up to 60 um away
# with up to 185 ps of slew at SS, and those branches were the latest of
# the tree.
export CLOCK_TRUNK_REACH = 30
export CLOCK_PORTS = core_clk fab_clk
# Clock gates whose output arrival at SS lies further than this from the
# median of all gates are sized against the tree (ps)
export CLOCK_GATE_BALANCE_PS = 8
export PRE_CTS_TCL = $(HOOKS_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(HOOKS_DIR)/cts_post.tcl
export MACRO_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export MACRO_CLOCK_LEAD = 30
export MACRO_CLOCK_REACH = 30
# Keep the database between the tree and its repair, for trials of the hooks
export CTS_SNAPSHOTS = 1

# Repair after the tree runs in POST_CTS_TCL, once the constraints are read
# again against it. The stage has no SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# Detailed routing cost the first routed run 16.7 ps of setup against global
# routing, so repair keeps 20 ps in hand
export SETUP_SLACK_MARGIN = 20

# Clock slew at the flops that the ECO holds the clock gates to at SS
export ECO_CLOCK_SLEW = 70
# The same limit after global routing, where the clock gates are sized before
# the trunk is routed to their clock pins, with 6 ps kept for the estimate
export CLOCK_GATE_SLEW = 64
# Slew margin of the ECO's design repair (percent of the Liberty limit). The
# limit is sign-off's; the margin covers the difference between the flow's
# extraction and sign-off's.
export ECO_SLEW_MARGIN = 5

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS_DIR)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOKS_DIR)/route_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(HOOKS_DIR)/route_detail_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(HOOKS_DIR)/route_detail_post.tcl
# Detailed-router iterations of the trunk pass (0 to 4). From iteration 5 on
# the router works on large tiles, and with the blockages of this pass its
# memory grew past the machine's 47 GB.
export TRUNK_ROUTE_ITERATIONS = 4
# Clock trunk repair on the routed block (flow/hooks/trunk_repair.tcl),
# with the via stack windows of the trunk pass. The router runs iterations
# 0 to 4: in the first trial, iterations 5 to 10, on large tiles, took 15 of
# its 23 minutes and left the 11 markers as they were.
export TRUNK_REPAIR_ITERATIONS = 4
# Iterations for the signal nets that the repair frees, routed with the rest
# held and without blockages
export TRUNK_REROUTE_ITERATIONS = 8
# A signal net that the router's check (trunk_check) finds beside the trunk
# is routed again with the marker's box, widened on each side by the
# technology's end-of-line keep-out reach (0.048 um on M2 to M4), blocked on
# the marker's layer
export TRUNK_KEEPOUT_UM = 0.048

# Final report
export PRE_FINAL_REPORT_TCL = $(HOOKS_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(HOOKS_DIR)/final_post.tcl
export SKIP_REPORT_METRICS = 1

# Stages rerun when their hooks or the constraints change
$(STAGE_RESULTS)/4_1_cts.odb: $(HOOKS_DIR)/cts_pre.tcl $(HOOKS_DIR)/cts_post.tcl $(HOOKS_DIR)/scan_reorder.tcl \
  $(HOOKS_DIR)/clock_gate_split.tcl $(HOOKS_DIR)/clock_trunk_split.tcl $(HOOKS_DIR)/clock_nets.tcl \
  $(HOOKS_DIR)/clock_gate_balance.tcl \
  $(HOOKS_DIR)/padding.tcl $(wildcard $(PROJECT_DIR)/constraints/*.sdc)
$(STAGE_RESULTS)/5_1_grt.odb: $(HOOKS_DIR)/padding.tcl $(HOOKS_DIR)/pins_inside.tcl \
  $(HOOKS_DIR)/route_post.tcl $(HOOKS_DIR)/gate_slew.tcl $(HOOKS_DIR)/trunk_route.tcl \
  $(HOOKS_DIR)/clock_nets.tcl $(PROJECT_DIR)/flow/trunk.tcl
$(STAGE_RESULTS)/5_2_route.odb: $(HOOKS_DIR)/pins_inside.tcl $(HOOKS_DIR)/route_detail_pre.tcl \
  $(HOOKS_DIR)/route_detail_post.tcl $(HOOKS_DIR)/trunk_route.tcl
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)/6_report.log: \
  $(HOOKS_DIR)/final_pre.tcl $(HOOKS_DIR)/final_post.tcl
