# LAYER ADJUSTMENTS
# Read by the global-route stage and by the hold repair after it, which routes again.
# With 0.25 on every layer the global route left 46% of M2 in use, and detailed routing still had 13,311
# violations after three iterations of 40 minutes, most of them M2 end-of-line keep-outs and shorts. M2 and M3
# carry the cells' pin access, so the global route keeps more of them free. With 0.6 on M2 and 0.45 on M3 it
# was still removing overflow after 20 extra iterations.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
