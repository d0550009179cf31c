# M8 AND M9
# The extraction rules' figures for the power mesh, so that the flow's drop
# analysis can run.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
