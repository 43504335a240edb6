# Settings of the 950 MHz speed grade hwamei_voq_950
#
# flow/config.mk includes this file last when LEVEL=hwamei_voq_950, so each
# setting here replaces the 850 MHz level's. Everything not named here is
# the same for both levels: RTL, outline, pins, grid, tree construction,
# product rules, uncertainties, derates and port budgets.

# core_clk at 950 MHz. constraints/func.sdc reads the period from here, and
# the grade's sign-off configuration gives it the same value.
export CORE_PERIOD_PS = 1052

# Synthesis maps for delay against the grade's period
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD_PS)

# The outline stays frozen, so the floorplan check reports utilization
# rather than holding it to the 52% band that sized the outline
export FLOORPLAN_UTIL_TOLERANCE =

# The grade is a drop-in for release 1.0 and keeps its pins, as the 850 MHz
# level does (flow/config.mk)
