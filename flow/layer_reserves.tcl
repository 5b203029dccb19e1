# ----------------------------------------------------------------------------
# layer_reserves.tcl  Global-route layers and reserves in a new session
# ----------------------------------------------------------------------------

# A session that loads a global-routed database starts with the router's
# defaults, so the stages after the stock global route set the layers and
# the reserves of fastroute.tcl and pre_global_route.tcl again. Without them
# the repair's incremental routes left Metal4 and Metal5 and crowded Metal2
# and Metal3.
source $::env(FASTROUTE_TCL)

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
