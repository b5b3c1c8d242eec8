# ----------------------------------------------------------------------
# fastroute.tcl    global route layers and capacity adjustment
# ----------------------------------------------------------------------

# Signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity held back
# Metal2 carries the cell pin escapes, so global route is kept well
# below its capacity there to leave detailed route its room. The bank's
# SRAM channels carry every SRAM pin's wire east to the logic on Metal3
# and Metal5 alone, and with 0.50 and 0.15 on those two the channels'
# east ends overflowed and global route did not converge.
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.15
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.05

# TopMetal1 is drawn 1.64 um wide at 1.64 um spacing on tracks 2.28 um
# apart, so at 0.15 global route counts more of it than detailed route
# can use. At 0.55 global route ended with an overflow of 204.
set_global_routing_layer_adjustment TopMetal1 0.15
