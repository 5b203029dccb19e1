# ----------------------------------------------------------------------------
# fastroute.tcl  Global routing layers and capacity
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A uniform 0.3 reserve on the aligned tracks routed in a third of the
# platform's time on this kit
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
