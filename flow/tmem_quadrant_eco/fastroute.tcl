set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# M5 and M6 carry no cell or bank pin, so they keep less than the platform's 25% for the detailed router. The
# copy data of the north tier runs up the slice channels and over the banks, where M5 is the only vertical layer,
# and a whole global route at 25% held 4,000 overflow there, about 3% over its vertical capacity (run 70). Over a
# bank the global router counts about 4 of M5's 11 tracks in a cell, so the overflow there overstates the
# detailed router's. With M5 at 10%, 700 were left, and 60 of them lay across the control strip over the pending
# lookahead's new cone (run 71), which M6 serves.
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.10

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
