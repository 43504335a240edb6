# Hwamei-VOQ flow settings

export DESIGN_NAME = hwamei_voq
export DESIGN_NICKNAME = hwamei_voq
export PLATFORM = asap7

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export HOOKS_DIR = $(PROJECT_DIR)/flow/hooks
# Level of the block (flow/level.mk); a speed grade's settings come last
LEVEL ?= hwamei_voq
LEVEL_SETTINGS = $(if $(filter hwamei_voq,$(LEVEL)),,$(PROJECT_DIR)/flow/levels/$(LEVEL).mk)

# Synthesis
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CORNER = WC

# Adders stay with Yosys's parallel-prefix mapping. The kit's map makes
# ripple chains of half adders, and a 32-bit counter then took 1390 ps.
export ADDER_MAP_FILE =

# No FSM extraction: Yosys recoded the AHB slave's state register to one-hot
# (five flops for three), so the netlist's registers no longer matched the
# RTL's in the sign-off's comparison. Every register keeps its RTL encoding.
export SYNTH_ARGS = -nofsm

# LVT comes first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT

# SRAM macros, black boxes from their LEF and Liberty
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Timing corners after synthesis; the macros have a typical view only
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# VOQs of the level (8 VCs by NUM_TC classes), whose clock gates the
# floorplan check counts, so that a build cannot fall back to another
# class count unseen
export FLOORPLAN_VOQS = 32

# Floorplan
export CORE_UTILIZATION_TARGET = 52
export OUTLINE_ASPECT = 1.5
# Outline frozen with the RTL of 35829d4, which the hook derived at 52.51%
export DIE_AREA = 0 0 190.350 126.900
export CORE_AREA = 2.160 2.160 188.190 124.740
# The core sits 2.16 um inside the outline, a whole number of rows and of M4
# tracks, so the edge rails keep their vias and the pins of macros flush with
# the core's south edge land on tracks
export OUTLINE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(HOOKS_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(HOOKS_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(HOOKS_DIR)/pdn.tcl
export POST_PDN_TCL = $(HOOKS_DIR)/post_pdn.tcl

# Placement
export PLACE_DENSITY = 0.56
# The global placer ignores padding by master and takes one value for every
# cell, so every cell gets the site each side that the padded masters need
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS_DIR)/scan_stitch.tcl
# The block is a drop-in for release 1.0, so its pins are placed where
# 1.0's are (flow/levels/release_1_0_pins.tcl, from that release's final
# database). Placement alone cannot keep them there once the netlist changes.
# flow/hooks/pins.tcl, which placed 1.0's pins by edge, places the
# derivative's.
export PRE_IO_PLACEMENT_TCL = $(HOOKS_DIR)/pins_release.tcl
export RELEASE_PINS = $(PROJECT_DIR)/flow/levels/release_1_0_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOKS_DIR)/place_checks.tcl
export POST_RESIZE_TCL = $(HOOKS_DIR)/connect.tcl
export PRE_DETAIL_PLACE_TCL = $(HOOKS_DIR)/padding.tcl

# Clock tree and routing
export PRE_CTS_TCL = $(HOOKS_DIR)/padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS_DIR)/padding.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Stages rerun when their hooks, the settings or the SDC change
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
$(STAGE_RESULTS)/1_1_yosys_canonicalize.rtlil: $(PROJECT_DIR)/flow/config.mk $(LEVEL_SETTINGS)
$(STAGE_RESULTS)/1_synth.odb: $(wildcard $(PROJECT_DIR)/constraints/*.sdc)
$(STAGE_RESULTS)/2_1_floorplan.odb: $(sort $(DESIGN_CONFIG) $(PROJECT_DIR)/flow/config.mk) $(LEVEL_SETTINGS) $(HOOKS_DIR)/outline.tcl \
  $(HOOKS_DIR)/scan_swap.tcl $(HOOKS_DIR)/scan_cells.tcl
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(HOOKS_DIR)/macros.tcl
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(HOOKS_DIR)/pdn.tcl $(HOOKS_DIR)/post_pdn.tcl \
  $(HOOKS_DIR)/m7_reserve.tcl $(HOOKS_DIR)/supplies.tcl
$(STAGE_RESULTS)/3_1_place_gp_skip_io.odb: $(HOOKS_DIR)/scan_stitch.tcl
$(STAGE_RESULTS)/3_2_place_iop.odb: $(HOOKS_DIR)/pins.tcl $(HOOKS_DIR)/pins_release.tcl \
  $(PROJECT_DIR)/flow/levels/release_1_0_pins.tcl
$(STAGE_RESULTS)/3_3_place_gp.odb: $(HOOKS_DIR)/place_checks.tcl \
  $(HOOKS_DIR)/connect.tcl $(HOOKS_DIR)/supplies.tcl
$(STAGE_RESULTS)/3_4_place_resized.odb: $(HOOKS_DIR)/connect.tcl
$(STAGE_RESULTS)/3_5_place_dp.odb: $(HOOKS_DIR)/padding.tcl

# Clock tree, routing and final stages
include $(PROJECT_DIR)/flow/backend.mk

# A speed grade's settings replace the ones above
ifneq ($(LEVEL_SETTINGS),)
include $(LEVEL_SETTINGS)
endif
