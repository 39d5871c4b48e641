# At the lane's reductions the strip ended 28 tracks over (run T11), all but four of them in the
# 64 um band under the bit-load table, where the tone bus passes the SRAM's pins on its way east,
# and at 0.4, 0.2 and 0.1 one upright track stayed over at the table's east flank. At 0.3, 0.1
# and 0.05 detailed routing stalled at 800 violations (run T9). With the engine's four-product
# MACs and the flow's estimates scaled to the routed loads, 0.1 on the horizontal Metal5 and
# TopMetal2 left 37 gcells one track over, along the flanks of both SRAMs, and 0.05 still left
# two on Metal5 at the flanks of the bit-load table, in the 60 um band beneath it that carries
# the strip's east-west wires past the table (run T12). Metal5, a third used, gives up no
# tracks, and TopMetal2 5%.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.1
set_global_routing_layer_adjustment TopMetal2 0.05
