# Merge-join top flow settings

# Floorplan
# Clusters sit 2 x 2 with a 12 um channel in each row. The spine between the rows is the bank
# row with a 30 um corridor of cell rows above and below it, 20 um at each end for the fabric
# stages, and a 10 um channel on each bank's pin edge for its wiring and hold buffers. A ring of
# five sites keeps the clusters off the die edge, so place_macro can put them on track.
# Corridor height: east of the inner A bank (and west of the inner B bank) every east-west wire of
# its side converges on the centre. The global route of the flow with 18 um corridors crossed the
# inner A bank's column with 3,307 wires on 3,277 free horizontal tracks (M2, M4 and M6 in the
# corridors, 57.1 tracks per um of corridor height, and 1,220 on M6 over the bank), and its
# detailed route did not converge there (runs/top_detail_route.rst). At 70% of the tracks those
# wires need 4,724: 1,220 over the bank and 61.4 um of corridor, so 30 um above and below.
set channel_w 12.0
set corridor_h 30.0
set fabric_w 20.0
set pin_channel_w 10.0
set edge 0.27
set macro_halo 1.0
set bank_a_pattern {side\\?\[0\\?\]}
set bank_b_pattern {side\\?\[1\\?\]}

# Taps
set tap_distance 25

# Layers, with the platform's global-route capacity margin
set signal_layers M2-M7
set clock_layers M4-M7
set grt_adjustment 0.25
set grt_iterations 10

# Pins
# The north and south pins' wires cross the clusters on M7 alone, nine tracks to a 0.57 um gcell
# (with the routing abstract's M6 columns, flow/top/cluster_route_lef.py) and none in a gcell that
# a strap crosses. So the placement keeps those pins 0.6 um (more than a gcell) off the M7 straps,
# which closes about 26% of each edge, and three tracks apart, at most three to a gcell.
set pin_spacing_tracks 3
set pin_strap_margin 0.6
# The fabric bus's pins at the west and east edges stay 0.2 um off the core grid's M6 straps (a
# 0.288 um strap needs more than the minimum spacing), which closes about 20% of those edges, and
# the placed pins stay 0.4 um (five M7 tracks) off the fixed clk_join and scan_enable pins
set edge_strap_band 1.0
set pin_m6_strap_margin 0.2
set fixed_pin_margin 0.4
# Each port's buffer, which for the north and south pins stands straight inside the pin
set pin_buffer BUFx4f_ASAP7_75t_R

# Power grid
# M8 and M9 carry power only and are dense: 2.0 um straps, the widest that the deck allows
# (M8.W.5, M9.W.5), every 3 um, at 1.0 um spacing (M8.S.8, M9.S.8). M7 straps reach the clusters'
# M6 pins, and the SRAMs get M5 and M6 straps of their own over their M4 pins.
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
set m7_strap_width 0.544
set m7_strap_spacing 0.48
set m7_strap_pitch 10.8
set m7_strap_offset 2.0
set top_strap_width 2.0
set top_strap_spacing 1.0
set top_strap_pitch 6.0
set top_strap_offset 1.2
set ram_m5_width 0.216
set ram_m5_pitch 2.7
set bank_m6_pitch 10.8

# Static drop at the typical corner, with M8 and M9 at signoff's 0.01 kohm/um
set supply_voltage 0.7
set top_metal_resistance 0.01
set ir_budget_pct 1.8

# Estimated virus power, with each cluster at its planned cell count and LANES lane memories
set virus_power_mw 150.0
set cluster_planned_cells 25000
set cluster_lanes 4

# Bumps on a 40 um grid from (20, 20) um, VDD where i + j is even, each a 16 um square
set bump_pitch 40.0
set bump_offset 20.0
set bump_size 16.0

# Scan
# Chains 0 to 47 run through the clusters. The spine has the rest, 36 of them: the last three
# for the fabric flops on clk_fabric, 33 for the flops on clk_join at up to 380 each.
set cluster_chains 48
set fabric_chains 3
set scan_chain_limit 400
set scan_never_last {*meta_stage*}

# Placement
# Padding of one site on each side of every cell, in the global placement and in every detailed
# placement from the placement stage to the global route. Without it, 78% of the markers that the
# router's first two passes left (8,189 of 10,559) lay in the spine's logic between the inner banks
# (x 120 to 220 um, y 60 to 200 um), mostly pin-access kinds on M2 and M3 (end-of-line keep-out,
# shorts, spacing), while the corridors beside the banks stayed nearly empty
# (runs/top_route_parts.rst). The padding counts in the placement's density, so it spreads that
# logic and keeps a free site between neighbours' pins.
set place_density 0.55
set place_padding_sites 1
set max_fanout 24
