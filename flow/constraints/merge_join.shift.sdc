# Merge-join top scan shift constraints

source /opt/signoff/sdc.tcl

# clk_join and clk_fabric at the shift rate
set clk_period 10000
create_clock -name clk_join -period $clk_period [get_ports clk_join]
set_clock_uncertainty -setup 30 [get_clocks clk_join]
set_clock_uncertainty -hold 8 [get_clocks clk_join]
create_clock -name clk_fabric -period $clk_period [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# Hold scan_enable high, which selects SI on every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_enable]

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
set fabric_inputs [concat [get_ports fab_in_*] [get_ports rst_fabric_n]]
set fabric_outputs [get_ports fab_out_*]
foreach chain $fabric_chain_ids {
  lappend fabric_inputs [get_ports "scan_in\[$chain\]"]
  lappend fabric_outputs [get_ports "scan_out\[$chain\]"]
}
set join_inputs [lmap port [all_inputs -no_clocks] {
  if {[get_full_name $port] in {scan_enable rst_join_n} || $port in $fabric_inputs} continue
  set port
}]
set join_outputs [lmap port [all_outputs] {
  if {$port in $fabric_outputs} continue
  set port
}]

# Tester
set tester_budget 4000
set join_outside [at_mean_arrival clk_join]
set_input_delay {*}$join_outside -max $tester_budget $join_inputs
set_input_delay {*}$join_outside -min 0 $join_inputs
set_output_delay {*}$join_outside -max $tester_budget $join_outputs
set_output_delay {*}$join_outside -min 0 $join_outputs
set fabric_outside [at_mean_arrival clk_fabric]
set_input_delay {*}$fabric_outside -max $tester_budget $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max $tester_budget $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# rst_join_n is asynchronous and reaches only the first stage of its synchronizer
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_join_n]
set_false_path -hold -from [get_ports rst_join_n]
