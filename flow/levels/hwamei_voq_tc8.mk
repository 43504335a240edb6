# Settings of the eight-class derivative hwamei_voq_tc8
#
# flow/config.mk includes this file last when LEVEL=hwamei_voq_tc8, so each
# setting here replaces the 850 MHz level's. Everything not named here is
# the same as hwamei_voq: RTL files, clocks, grid, tree construction,
# product rules, uncertainties, derates and port budgets.

# Eight traffic classes per VC (64 VOQs). The RTL takes NUM_TC from this one
# define; the derivative's design file gives the same define to the bench.
export VERILOG_DEFINES = -DHWAMEI_VOQ_NUM_TC=8
# The floorplan check counts one clock gate for each of the 64 VOQs
export FLOORPLAN_VOQS = 64

# Outline of the derivative's own, typed from flow/hooks/outline.tcl on its
# first netlist: 247 row pairs at 3:2, the height nearest 52% (51.85%, where
# 246 pairs give 52.28%). The floorplan check reads 51.95%.
export DIE_AREA = 0 0 200.070 133.380
export CORE_AREA = 2.160 2.160 197.910 131.220

# The derivative has a larger outline than release 1.0, so its pins are
# placed by edge (flow/hooks/pins.tcl) rather than where 1.0's are
export PRE_IO_PLACEMENT_TCL = $(HOOKS_DIR)/pins.tcl
