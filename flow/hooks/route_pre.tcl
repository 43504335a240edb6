# Before global routing

source $::env(HOOKS_DIR)/padding.tcl
source $::env(HOOKS_DIR)/pins_inside.tcl

# Keep the clock trunk on M5 and M6. The router gives this range only to
# clock nets that reach no register clock pin, which are the nets from the
# root to the leaf buffers and to the clock gates. Leaf nets keep the signal
# layers.
set_routing_layers -clock M5-M6
