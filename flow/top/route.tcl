# Merge-join top detailed route, second part: repair around the violations
# It goes on from the first part's database (route_start.tcl); the router keeps the wires that
# the nets have in its first three passes and repairs around its violations from the fourth.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] routing.tcl]

read_db $build/route_start.odb
set_top_routing_layers

# Up to M7, as in the first part
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -droute_end_iter $detail_route_iterations \
  -output_drc $build/reports/route.drc.rpt \
  -drc_report_iter_step 1 \
  -verbose 1

# Check antennas and opens
check_antennas -report_file $build/reports/route.antenna.txt
if {![design_is_routed]} {
  error "route: unrouted nets remain"
}

save_stage route
