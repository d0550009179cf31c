source $::env(FLOW_SCRIPTS)/cpr_legalize.tcl

# LAYER ADJUSTMENTS
# Over the partitions only M7 is open to the top's signals, and every link
# between the strip and an upper partition crosses there. In the strip the
# partition's reserve (0.45 on M2, 0.35 on M3) left 1,495 cells overflowed,
# and CUGR detoured strip nets through the die margin and the channels
# (a 35 um net of the CORDIC took 689 um of guides, the register tree's
# root 705 um). The detailed router then cleared the strip in three passes
# (run 14), so a small reserve is kept on every layer.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
