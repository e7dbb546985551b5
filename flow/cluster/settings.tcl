# Join cluster flow settings

# Outline
set target_utilization 0.54
set routing_growth 1.14
set outline_aspect 2.9
set outline_height_step 8.64
set outline_width_step 0.432
set pin_edge_space 1.08
set rail_edge_space 0.54
set rail_side_space 0.432

# Lane memories
set lane_macro fakeregfile_128x64
set lane_macro_pattern {*lane*ram*}
set macro_step_y 0.048
set macro_halo_x 1.08
set macro_halo_y 0.54
set hold_buffers_per_input 5
set hold_buffer_density 0.6

# Taps
set tap_distance 25

# Pins
set pin_layer M5
set pin_spacing_tracks 4
set pin_length 0.48

# Layers
set signal_layers M2-M6
set clock_layers M4-M6
set top_signal_layer M6
set supply_pin_layer M6

# Power grid
set rail_width 0.018
set m5_strap_width 0.216
set m5_strap_spacing 0.264
set m5_strap_pitch 2.7
set m5_strap_offset 1.35
set m6_strap_width 0.288
set m6_strap_spacing 0.32
set m6_strap_pitch 5.4
set m6_strap_offset 1.35

# Static drop estimate
set ir_input_activity 0.5
set lane_macro_mw 2.5
set ir_limit_pct 0.6

# Scan
set scan_chains 12
set scan_chain_limit 400
set scan_never_last {*meta_stage*}

# Placement
set place_density 0.62
set max_fanout 24
set buffer_gain 4

# Clock tree
# The platform's clock wire estimate is M2-like (51 ohm/um), while the tree runs on M5 and M6.
set clock_rc_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set memory_clock_pins {wclk rclk}
set memory_clock_buffer BUFx12_ASAP7_75t_R

# Timing repair after the tree
# The hold margin covers the flow's estimate against sign-off's extraction and the few ps
# by which hold inside the cluster reads worse in flat timing at the top.
set hold_margin 8
set setup_margin 0

# The last repair before routing leaves room for what routing takes from the global route's
# estimate (hold at FF 3.5 to 6.5 ps, setup at SS up to 12.3 ps in the routes of the cluster),
# so that the ECO on the routed database has nothing to add.
set route_hold_margin 15
set route_setup_margin 15
set repair_tns_percent 100

# Routing
set grt_adjustment 0.25
set detail_route_iterations 64

