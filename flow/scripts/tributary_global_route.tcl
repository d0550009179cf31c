# LAYER ADJUSTMENTS
# Capacity is held back most on M2 and M3, where the detailed router reaches
# the cell pins, and least on M4 to M6, which carry the long nets. Graded
# like this, detailed routing needs fewer passes than with one figure for
# every layer. M7 and above belong to the top.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# REPAIR EFFORT
# Setup repair after global routing works on the worst 5% of the violating
# endpoints, which it reaches in a few minutes. On all of them it took 27
# minutes of this stage in run 9.
set ::env(TNS_END_PERCENT) 5
