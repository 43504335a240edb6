# Before detailed routing

source $::env(HOOKS_DIR)/pins_inside.tcl
