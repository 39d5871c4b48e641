# At the lane's reductions the strip ended 28 tracks over (run T11), all but four of them in the
# 64 um band under the bit-load table, where the tone bus passes the SRAM's pins on its way east,
# and at 0.4, 0.2 and 0.1 one upright track stayed over at the table's east flank. At 0.3, 0.1
# and 0.05 detailed routing stalled at 800 violations (run T9).
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1
