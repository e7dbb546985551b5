# Merge-join top functional constraints

source /opt/signoff/sdc.tcl

# clk_join
set clk_period 943
create_clock -name clk_join -period $clk_period [get_ports clk_join]
set_clock_uncertainty -setup 30 [get_clocks clk_join]
set_clock_uncertainty -hold 8 [get_clocks clk_join]

# clk_fabric
set fabric_period 1000
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the window banks and the carry memory twice as much, setup included, because their
# Liberty has only a typical view
foreach memory {fakeram_256x128 fakeram7_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */$memory]
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# The last three chains are the fabric flops' own, all others run on clk_join
set scan_chains [llength [get_ports scan_in*]]
set fabric_chain_ids [list [expr {$scan_chains - 3}] [expr {$scan_chains - 2}] [expr {$scan_chains - 1}]]
set join_scan_in {}
set join_scan_out {}
set fabric_scan_in {}
set fabric_scan_out {}
foreach port [get_ports scan_in*] {
  regexp {\[(\d+)\]} [get_full_name $port] -> chain
  if {$chain in $fabric_chain_ids} {
    lappend fabric_scan_in $port
    lappend fabric_scan_out [get_ports "scan_out\[$chain\]"]
  } else {
    lappend join_scan_in $port
    lappend join_scan_out [get_ports "scan_out\[$chain\]"]
  }
}

# Streams A, B and the joined stream
set join_outside [at_mean_arrival clk_join]
set stream_inputs [concat [get_ports a_t*] [get_ports b_t*] [get_ports m_tready]]
set stream_inputs [lmap port $stream_inputs {
  if {[get_property $port direction] ne "input"} continue
  set port
}]
set stream_outputs [concat [get_ports a_tready] [get_ports b_tready] [get_ports m_t*]]
set stream_outputs [lmap port $stream_outputs {
  if {[get_property $port direction] ne "output"} continue
  set port
}]
set_input_delay {*}$join_outside -max 380 $stream_inputs
set_input_delay {*}$join_outside -min 0 $stream_inputs
set_output_delay {*}$join_outside -max 470 $stream_outputs
set_output_delay {*}$join_outside -min 0 $stream_outputs

# Scan ports of the join chains
set scan_budget [expr {$clk_period / 2}]
set_input_delay {*}$join_outside -max $scan_budget $join_scan_in
set_input_delay {*}$join_outside -min 0 $join_scan_in
set_output_delay {*}$join_outside -max $scan_budget $join_scan_out
set_output_delay {*}$join_outside -min 0 $join_scan_out

# Leave scan_enable free, so that the flow also repairs shift paths. The clusters take it at their
# pins a quarter period after their registers' clock, so the port gets a tenth of the period and
# the wires from the port to the clusters the rest.
set enable_budget [expr {$clk_period / 10}]
set_input_delay {*}$join_outside -max $enable_budget [get_ports scan_enable]
set_input_delay {*}$join_outside -min 0 [get_ports scan_enable]

# Fabric pass-through, its synchronous reset and its scan chains
set fabric_outside [at_mean_arrival clk_fabric]
set fabric_inputs [concat [get_ports fab_in_*] [get_ports rst_fabric_n]]
set_input_delay {*}$fabric_outside -max 450 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 500 [get_ports fab_out_*]
set_output_delay {*}$fabric_outside -min 0 [get_ports fab_out_*]
set_input_delay {*}$fabric_outside -max [expr {$fabric_period / 2}] $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max [expr {$fabric_period / 2}] $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

# scan_enable counts from clk_join, so its paths into the fabric stages cross to clk_fabric. The
# enable is static in functional operation, so those paths get a bound without a hold check. The
# bound is two join periods, because the input delay still counts from the join registers' clock
# arrival (about half a period after the tree), which -ignore_clock_latency leaves in.
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports scan_enable] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_ports scan_enable] -to [get_clocks clk_fabric]

# rst_join_n is asynchronous and reaches only the first stage of its synchronizer
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_join_n]
set_false_path -hold -from [get_ports rst_join_n]
