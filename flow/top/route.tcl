# Merge-join top detailed route
# One run of the router from the fill stage's database, to no violation or the last pass. The
# two-part route of flow/top/route_start.tcl and flow/common/route_resume.tcl is not in the build
# (see their headers).

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] routing.tcl]

read_db $build/fill.odb
set_top_routing_layers

# Route on the guides of the global route, up to M7
# The detailed router takes its top layer from the routing range: M7, since M8 is in the
# global route's range only to keep M7 open over the clusters (routing.tcl)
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
