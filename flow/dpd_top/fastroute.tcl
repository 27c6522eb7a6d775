# ---------------------------------------------------------------------------
# fastroute.tcl   Top routing layers and global route reserve
# ---------------------------------------------------------------------------

# The platform holds back a quarter of every layer's tracks for detailed
# routing. M2 and M3 keep that reserve, because nearly every pin access
# and short connection lands there. M4 to M7 carry no cell pins, only the
# long buses of the south strip (M4, M6) and the few vertical runs
# (M5, M7), and keep 15%. With 25% on all layers the global route of the
# strip ended 70 tracks over the reserve on 69 scattered edges, none short
# of tracks.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
