# Global routing capacity of the top. With the logic spread over the band, the platform's 0.25 on every layer
# left 15 gcells over by one track after 30 extra iterations, all on horizontal layers (M4 and M6) at x = 68 to
# 76 um beside the ejection queue's register file pins (athi_ll route 2), and the flow stops on any overflow.
# Above M3 the reduction is 0.15, for more horizontal tracks there. Not yet run.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
