# Merge-join top sign-off database
# The stages place and route the top on the clusters' routing abstract (join_cluster.route.lef,
# written by flow/top/cluster_route_lef.py), whose extra M6 obstructions keep the top's M6 wires
# off the clusters' own. Sign-off compares the database's cluster master with the cluster's LEF
# and GDS, so the sign-off database is read back from the final DEF on the kit's LEFs and the
# cluster's own LEF. The GDS is streamed from the same DEF.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]

read_kit_lefs
read_lef $::env(CLUSTER_VIEW_LEF)
read_def $build/final.def
set master [[ord::get_db] findMaster join_cluster]
if {$master eq "NULL"} {
  error "signoff_db: no join_cluster master after reading $::env(CLUSTER_VIEW_LEF)"
}
write_db $build/signoff.odb
puts "signoff_db: wrote $build/signoff.odb from $build/final.def with $::env(CLUSTER_VIEW_LEF)"
