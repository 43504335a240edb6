# Before global routing

source $::env(HOOKS_DIR)/padding.tcl
source $::env(HOOKS_DIR)/pins_inside.tcl

# Keep the clock trunk on M5 and M6. The router gives this range only to
# clock nets that reach no register clock pin, which are the nets from the
# root to the leaf buffers and to the clock gates. Leaf nets keep the signal
# layers.
set_routing_layers -clock M5-M6

# Leave M5 and M6 10% of their tracks in reserve, not the platform's 25%.
# With the trunk held to these layers and M7 a third reserved, the tree of
# BUFx12f overflowed 219 gcells on M5 and M6 beside the estimate macros.
set_global_routing_layer_adjustment M5-M6 0.10
