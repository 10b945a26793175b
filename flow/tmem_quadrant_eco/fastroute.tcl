set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# M5 and M6 carry no cell or bank pin, so they keep less than the platform's 25% for the detailed router. The
# copy data of the north tier runs up the slice channels and over the banks, where M5 is the only vertical layer,
# and a whole global route at 25% held 4,000 overflow there, about 3% over its vertical capacity (run 70). Over a
# bank the global router counts about 4 of M5's 11 tracks in a cell, so the overflow there overstates the
# detailed router's. With M5 at 10%, 700 were left, and 60 of them lay across the control strip over the pending
# lookahead's new cone (run 71), which M6 serves.
# Run 97 (2,697 new cells, the copy's entry select beside the write-back registers) had no overflow at these
# settings; at the platform's 25% on M5 and M6 (run 97b) the global router needed 18 extra rounds to clear it,
# and setup and hold before repair fell from -23.3 and +2.2 ps to -51.6 and -13.3 ps.
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.10

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
