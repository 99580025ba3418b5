# Global routing resources
# The platform's adjustment holds back a quarter of every layer. M6 carries the read wires that
# cross the macro wall, and at the wall's south end it ran one track short at two gcell edges
# while every other layer stayed under 65%; it keeps a fifth back instead.
source $::env(PLATFORM_DIR)/fastroute.tcl
set_global_routing_layer_adjustment M6 0.2
