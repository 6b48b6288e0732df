# ----------------------------------------------------------------------------
# global_route.tcl : routing layers and capacity adjustments
# ----------------------------------------------------------------------------
# Layers
# Signals stay on M1 to M7, since M8 and M9 carry the supply. The clock
# layers hold the trunk and the upper tree (nets that reach no clock pin) on
# M6 and M7, where the wire is widest and least resistive.
set_routing_layers -signal M2-M7 -clock M6-M7

# Capacity
# M2 and M3 carry the cells' pin access, and M5 the SRAM channels and the
# supply straps, so they keep a larger reserve than the upper layers.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.30
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.20
