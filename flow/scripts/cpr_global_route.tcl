source $::env(FLOW_SCRIPTS)/cpr_legalize.tcl

# LAYER ADJUSTMENTS
# In the strip, capacity is held back most on M2 and M3, where the detailed
# router reaches the cell pins, as in the partition. Over the partitions only
# M7 is open to the top's signals, and every link between the strip and an
# upper partition crosses there, so M7 keeps nearly all of its tracks.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
