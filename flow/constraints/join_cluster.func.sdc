# Join cluster functional constraints

source /opt/signoff/sdc.tcl

# clk_join
set clk_period 943
create_clock -name clk_join -period $clk_period [get_ports clk_join]
set_clock_uncertainty -setup 30 [get_clocks clk_join]
set_clock_uncertainty -hold 8 [get_clocks clk_join]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the lane memories twice as much, setup included, because their Liberty has only a
# typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# Spine interface
# Each port keeps half the period inside the cluster, against the cluster's own registers' clock.
# The top clocks those registers 80 ps after the spine's (cluster_register_offset in
# flow/top/backend.tcl), so that scan_enable reaches the clusters in time; the spine side then
# has about half the period plus 80 ps (551 ps) to a cluster input and half less 80 ps (391 ps)
# from a cluster output, where coll_valid also drives clock gate enables and fill counters in
# the collector before any register.
set outside [at_mean_arrival clk_join]
set port_budget [expr {$clk_period / 2}]
set inputs [lmap port [all_inputs -no_clocks] {
  if {[get_full_name $port] eq "scan_enable"} continue
  set port
}]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Scan enable
# scan_enable reaches every scan flop and clock gate, so the cluster keeps three quarters of
# the period for its buffer tree. It stays free of case analysis here, which also times the
# shift paths into SI for hold repair.
set_input_delay {*}$outside -max [expr {$clk_period / 4}] [get_ports scan_enable]
set_input_delay {*}$outside -min 0 [get_ports scan_enable]
