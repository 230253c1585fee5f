# ============================================================================
# route_layers.tcl : clock trunk layers for global routing
# ============================================================================
# Clock nets that reach no register or block clock pin (the H-tree, the
# clock port and the branch's upper levels) are routed on M6 and M7 only,
# so that their horizontal runs take M6 and their vertical runs M7.
# The clock tree's step routes too, where the flow's own layer variables
# are not set, so the signal layers come by a variable of the design's.
set_routing_layers -signal $::env(SIGNAL_ROUTING_LAYERS) -clock M6-M7
