# Merge-join top routing layers

# The router extends a block's top obstruction (the clusters' M6) to the last layer of the
# routing range, which would close M7 over the clusters. The range runs to M8 with no capacity
# on it, and the detailed router stops at M7.
# M2 and M3 keep a margin of 15% for pin access (the platform's is 25%): with 25%, 30 congestion
# iterations left 138 overflowing edges, 127 of them on M4, all horizontal and beside the inner
# banks (x = 100 to 120 um), with M2 at 41% of its capacity (runs/top_route.rst). M4 to M7 get
# none, because the bank row leaves the buses M6 alone over the banks and the stream pins M7
# alone over the clusters.
set ::grt_pin_adjustment 0.15
proc set_top_routing_layers {} {
  set_routing_layers -signal M2-M8 -clock M4-M8
  set_global_routing_layer_adjustment M2-M3 $::grt_pin_adjustment
  set_global_routing_layer_adjustment M4-M7 $::grt_upper_adjustment
  set_global_routing_layer_adjustment M8 1.0
}
