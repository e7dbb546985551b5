# Join cluster global route

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_clocked_stage repair

# Route with no overflow
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners routed

# Repair with the routed parasitics, then legalize and reroute what moved
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion.repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $repair_tns_percent
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion.timing.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_corners global_route
report_cell_mix global_route

save_stage global_route
