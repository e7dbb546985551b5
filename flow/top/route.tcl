# Merge-join top detailed route, second part: repair around the violations
# It goes on from the first part's database (route_start.tcl), whose nets all have wires. Run as
# plain detailed_route, the router would spend its first three passes in incremental mode, each
# checking every tile at nearly the cost of a full pass; route_resume (flow/common/route_resume.tcl)
# runs one such pass, which finds the violations, and then the router's repair passes from pass 3.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common route_resume.tcl]
source [file join [file dirname [info script]] routing.tcl]

read_db $build/route_start.odb
set_top_routing_layers

# Nets with a pin across a vertical tile edge are routed again from their guides (route_resume.tcl)
route_resume_clear_edge_nets x

# Up to M7, as in the first part
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -single_step_dr \
  -output_drc $build/reports/route.drc.rpt \
  -drc_report_iter_step 1 \
  -verbose 1
# The repair passes up to the route's last pass number; the passes that reroute every tile (the
# router's pass 17) are left out, since one takes about as long as the first part's pass 1
set left [route_resume $detail_route_iterations 1]
puts "route: $left violations left after the repair passes"

# Check antennas and opens
check_antennas -report_file $build/reports/route.antenna.txt
if {![design_is_routed]} {
  error "route: unrouted nets remain"
}

save_stage route
