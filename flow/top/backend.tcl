# Merge-join top settings from the clock tree on

# Clock tree
# A clock gate drives at most one leaf net's worth of registers, so that it is clocked with
# the registers' leaf buffers rather than a subtree ahead of them.
set gate_max_registers 32
# A leaf net takes sinks moved off a leaf net across a memory up to this many sinks
set cts_leaf_max_sinks 40
# The platform's clock wire estimate is M2-like (51 ohm/um), while the tree runs on M5 and up.
set clock_rc_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set memory_clock_pins {clk}
set memory_clock_buffer BUFx12_ASAP7_75t_R
set memory_masters {fakeram_256x128 fakeram7_128x64}

# The clusters' clock pins hang on a tree of their own from the clk_join port: a root buffer
# on the die's centre line and a leaf buffer beside each cluster's pin. The register tree is
# then delayed, or the cluster tree, until the clusters' registers (pin arrival plus the view's
# mean insertion delay) and the top's registers are within the balance tolerance.
set cluster_clock_pin clk_join
set port_buffer BUFx16f_ASAP7_75t_R
set cluster_root_buffer BUFx16f_ASAP7_75t_R
set cluster_leaf_buffer BUFx12_ASAP7_75t_R
set balance_buffer BUFx4_ASAP7_75t_R

# The clusters' registers are clocked this much after the top's, in ps. The cluster takes
# scan_enable at its pin by a quarter period after its own registers' clock, as the top takes it
# at its port, so the wires from the port to the clusters need this skew. Each cluster port keeps
# half the period inside the cluster, against the cluster's own registers' clock, so the spine side
# has about half the period plus this offset (551 ps) to a cluster input and half less it (391 ps)
# from a cluster output; there coll_valid also drives clock gate enables and fill counters in the
# collector before any register.
set cluster_register_offset 80.0

# scan_enable reaches the clusters on a branch of its own, a driver at the port and a buffer
# beside each cluster's pin
set enable_port scan_enable
set enable_root_buffer BUFx16f_ASAP7_75t_R
set enable_leaf_buffer BUFx12f_ASAP7_75t_R
set balance_tolerance 10.0
set balance_max_buffers 12

# Timing repair after the tree
# Repeaters every 80 um keep the wires across the spine and out to the clusters fast.
# The hold margin covers the flow's estimate against sign-off's extraction: at 8 ps the global
# route's repair ended at +2.9 ps FF and the routed top at -0.7 ps FF (scan paths into the fixup's
# chain, runs/top_make_signoff.rst), so it is 15.
set max_wire_length 80
set hold_margin 15
set setup_margin 0
set repair_tns_percent 100
# Setup at the global route is repaired with a margin: the detailed route of that run lost 26.4 ps
# against the global route's estimate (-0.3 ps to -26.7 ps SS, 66 endpoints on the spine-to-cluster
# buses), so the repair on the global route's parasitics aims 25 ps above zero.
set grt_setup_margin 25
# Slew is repaired with a margin: the routed top had 0.331 ns at 16 clock-gate enable pins against
# the 0.32 ns limit that the repair met on its estimate (3.4% over), so the repair aims 10% below.
set slew_margin_percent 10

# Routing
set grt_upper_adjustment 0.10
set grt_congestion_iterations 30
# The router stops at zero violations or after this many iterations. On the top it reaches a few
# tens of violations by iteration 5 and then holds them (runs/top_detail_route.rst); more
# iterations there cost hours, so it stops at 20 and the ECO stage routes what is left.
set detail_route_iterations 20
