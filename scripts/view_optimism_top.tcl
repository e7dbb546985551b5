# Cluster pins timed on the cluster's view

source [file join [file dirname [info script]] .. flow top settings.tcl]
source [file join [file dirname [info script]] .. flow top backend.tcl]
source [file join [file dirname [info script]] .. flow common open.tcl]

set view_corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
if {![dict exists {slow WC fast BC} $view_corner]} {
  error "view_optimism: corner $view_corner is neither slow nor fast"
}

# Open the final top at one corner alone, as sign-off times it
read_kit_libs [dict get {slow WC fast BC} $view_corner]
read_liberty [file join $::env(CLUSTER_VIEWS) join_cluster_$view_corner.lib]
read_db $build/final.odb
source $kit(SET_RC_TCL)
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
# Read the parasitics before the SDC, whose port budgets time the clock tree
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "view_optimism: opened $build/final.odb at $view_corner with join_cluster_$view_corner.lib"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  puts [format "view_optimism: reference %s %s %.1f" [lindex [split $key ,] 0] [get_full_name $pin] $latency]
}

# Write each timed cluster pin's setup and hold slack in ps
set file [open $out w]
set count 0
foreach pin [get_pins u_cluster_*/*] {
  set direction [get_property $pin direction]
  if {$direction ni {input output}} continue
  # Leave out the clock pin, which no data path crosses in the flat design
  if {[lindex [split [get_full_name $pin] /] end] eq $cluster_clock_pin} continue
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set timed 0
  foreach value {setup hold} {
    if {![string is double -strict [set $value]] || abs([set $value]) > 1e6} {
      set $value none
    } else {
      incr timed
    }
  }
  # Leave out the supply pins and any pin that no path reaches
  if {!$timed} continue
  puts $file "[get_full_name $pin] $direction $setup $hold"
  incr count
}
close $file
if {!$count} {
  error "view_optimism: no pin of a cluster instance was found"
}
puts "view_optimism: wrote the slack of $count cluster pins to $out"
