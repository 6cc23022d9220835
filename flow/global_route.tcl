source $::env(PROJECT_DIR)/flow/cell_padding.tcl

# LAYER ADJUSTMENTS
# The reserves are small, because the gcells at the corners of the receive
# array run near full. met3 keeps none: the east mouth of the channel between
# the receive rows, where the east-west wires to the release logic cross the
# array, overflowed by one track with a 5% reserve. They are set here and not before placement, so that
# the placer does not inflate cells by them.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
