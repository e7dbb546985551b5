# Merge-join top detailed route, first part: the router's full passes
# Not in the build: the top's route stage is one run of the router (flow/top/route.tcl). This
# script and the route stage of e21863f, which went on from its database with
# flow/common/route_resume.tcl, run at e21863f as make top-route_start and make top-route
# (runs/top_route_parts.rst); the text below describes the flow of that commit.
# The router's first three passes route every net again on the global route's guides; from the
# fourth on it reroutes only around its violations. The top's route is saved after the first two
# passes, and the route stage goes on from that database: on a database whose nets already have
# wires, the router leaves them in place in its first three passes and takes up the repair from
# the fourth. On the machine of runs/top_route_parts.rst the first pass alone took 80 min, so
# that the top's route in one run did not fit one working period.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] routing.tcl]

# Passes 0 and 1 (the router counts from 0 and stops after the pass of this number)
set route_start_iterations 1

read_db $build/fill.odb
set_top_routing_layers

# Route on the guides of the global route, up to M7
# The detailed router takes its top layer from the routing range: M7, since M8 is in the
# global route's range only to keep M7 open over the clusters (routing.tcl)
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -droute_end_iter $route_start_iterations \
  -output_drc $build/reports/route_start.drc.rpt \
  -drc_report_iter_step 1 \
  -verbose 1

save_stage route_start
