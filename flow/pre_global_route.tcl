# ----------------------------------------------------------------------------
# pre_global_route.tcl  Routing capacity by layer for global routing
# ----------------------------------------------------------------------------

# Larger reserves on Metal2 and Metal3 keep room for pin access and push long
# wires up to Metal4 and Metal5, which shortens detailed routing. They are set
# here and not in the floorplan, because the placer would read them too and
# inflate its cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
