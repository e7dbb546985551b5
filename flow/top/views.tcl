# Merge-join top hand-off views

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common open.tcl]

set view $::env(VIEW)
set views $build/views
file mkdir $views

# Write the LEF, with every layer that the top uses blocked
if {$view eq "lef"} {
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $views/merge_join.lef
  puts "views: wrote $views/merge_join.lef"
  exit
}

# Drop the input drivers from the functional constraints
# write_timing_model would count a driving cell into every arc of the model.
set source [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
if {[llength [lsearch -all -regexp $lines {^\s*create_clock\s}]] != 2} {
  error "views: $::env(SDC) does not create the two clocks"
}
set sdc $views/merge_join.$view.sdc
set file [open $sdc w]
puts $file [join $lines \n]
close $file

# Write the Liberty model of one corner, with the cluster's view of the same corner
# One corner is loaded a session, because with several loaded the fast model would get the
# slow corner's clock-to-output.
read_kit_libs $corner
read_liberty [file join $::env(CLUSTER_VIEWS) join_cluster_$view.lib]
read_db $build/final.odb
source $kit(SET_RC_TCL)
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name merge_join_$view -cell_name merge_join $views/merge_join_$view.lib
puts "views: wrote $views/merge_join_$view.lib at corner $corner from final"
