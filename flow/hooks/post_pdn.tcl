# After the power grid

# The reservation comes after pdngen, which keeps its straps a wide spacing
# away from any obstruction and would drop the M7 straps beside them
source $::env(HOOKS_DIR)/m7_reserve.tcl
source $::env(HOOKS_DIR)/supplies.tcl
