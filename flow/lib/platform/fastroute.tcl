# ----------------------------------------------------------------------
# fastroute.tcl    global route layers and capacity adjustment
# ----------------------------------------------------------------------

# Signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity held back
# Metal2 and Metal3 carry the cell pin escapes, so global route is kept
# well below their capacity there to leave detailed route its room.
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15
