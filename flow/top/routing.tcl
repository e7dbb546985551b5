# Merge-join top routing layers

# The router extends a block's top obstruction (the clusters' M6) to the last layer of the
# routing range, which would close M7 over the clusters. The range runs to M8 with no capacity
# on it, and the detailed router stops at M7.
# M2 and M3 keep the platform's margin of 25% for pin access, and M4 to M7 one of 10%: the first
# detailed route (18 um corridors, 15% on M2 and M3 and none above) left most of its violations on
# M2 to M4 in the corridors beside the inner banks, where the global route had filled every
# track it was given (runs/top_detail_route.rst).
set ::grt_pin_adjustment 0.25
proc set_top_routing_layers {} {
  set_routing_layers -signal M2-M8 -clock M4-M8
  set_global_routing_layer_adjustment M2-M3 $::grt_pin_adjustment
  set_global_routing_layer_adjustment M4-M7 $::grt_upper_adjustment
  set_global_routing_layer_adjustment M8 1.0
}
