# Merge-join top global route

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] query.tcl]
source [file join [file dirname [info script]] estimate.tcl]

open_clocked_stage repair
# Legalize with the placement's padding (settings.tcl)
set_placement_padding -global -left $place_padding_sites -right $place_padding_sites
set_top_routing_layers
check_cluster_columns
set_cluster_view_margin global_route

# Route with no overflow
global_route -congestion_iterations $grt_congestion_iterations -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners routed

# Time the global route with the capacitance that the routed extraction gives (estimate.tcl),
# and stop if the scale did not change the estimate
set unscaled [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
scale_kit_capacitance $grt_capacitance_scale
estimate_parasitics -global_routing
set scaled [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$scaled >= $unscaled} {
  error "global_route: capacitance scaled by $grt_capacitance_scale left setup at $scaled ps (unscaled $unscaled ps)"
}
puts [format "global_route: capacitance scaled by %.2f, slow setup %.1f ps to %.1f ps" \
  $grt_capacitance_scale $unscaled $scaled]
report_corners routed_scaled

# Repair with the routed parasitics, then legalize and reroute what moved
repair_design -slew_margin $slew_margin_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion.repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns $repair_tns_percent

# Repair hold on the global route's parasitics, written out and read back, with the nets that
# the repair changes estimated from placement. On the global route's own incremental estimate,
# which routes and legalizes each change, hold repair on 1,485 endpoints had not ended its first
# pass after 20 minutes (runs/top_route.rst). The router follows the repair from its start,
# since a net made while it is not following is unknown to it, and legalizing that net's buffer
# then stops the router with a segmentation fault.
estimate_parasitics -global_routing -spef_file $build/global_route.grt.spef
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  set spef $build/global_route.grt_$corner.spef
  if {![file exists $spef]} {
    error "global_route: the global route's parasitics of the $corner corner were not written ($spef)"
  }
  read_spef -corner $corner $spef
}
report_corners routed_repaired
# Hold repair keeps the setup margin too: with a setup margin of 0 here, its 1,131 buffers took
# the slow corner from +27.9 ps to +3.0 ps.
repair_timing -hold -hold_margin $hold_margin -setup_margin $grt_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion.timing.rpt

# Repair setup again on the routed hold buffers, keeping every one of them
# The hold repair judges a buffer's cost where it inserts it, and detailed placement can then move
# it far along a crowded corridor: on the top of the derated memory setup check, one hold buffer
# on a write data bit shared by two window banks moved 29.5 um from its driver, and its wire took
# the other bank's input from +42.7 ps to -57.8 ps at SS (runs/top_join_reset_ports.rst).
estimate_parasitics -global_routing
report_corners hold_repaired
global_route -start_incremental
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns $repair_tns_percent -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion.setup.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_corners global_route
report_cell_mix global_route

save_stage global_route
