source $::env(PROJECT_DIR)/flow/cell_padding.tcl

# LAYER ADJUSTMENTS
# The reserves are small, because the gcells at the corners of the receive
# array run near full. They are set here and not before placement, so that
# the placer does not inflate cells by them.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.0
