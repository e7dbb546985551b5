# Merge-join top slow and fast corners

# Read the slow and fast libraries with the cluster's view of each corner, the memories'
# typical view in both
proc read_corner_libs {} {
  define_corners slow fast
  foreach {name kit_corner view} {slow WC slow fast BC fast} {
    foreach lib [concat $::kit(${kit_corner}_NLDM_LIB_FILES) $::kit(ADDITIONAL_LIBS)] {
      read_liberty -corner $name $lib
    }
    read_liberty -corner $name [file join $::env(CLUSTER_VIEWS) join_cluster_$view.lib]
  }
}

# Open a stage after the tree at both corners
# The SDC is read once the tree is marked as built, so that the port budgets count from the
# registers' mean clock arrival.
proc open_clocked_stage {name} {
  read_corner_libs
  read_db $::build/$name.odb
  source $::kit(SET_RC_TCL)
  set_wire_rc -clock -layer $::clock_rc_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_max_fanout $::max_fanout [current_design]
  set_dont_use [lmap cell $::kit(DONT_USE_CELLS) {
    if {$cell in {SDF* ICG*}} continue
    set cell
  }]
}

# Worst setup slack at the data inputs of the top's SRAM macros (the window banks and the carry
# memory), whose setup checks the constraints derate by 10%; an empty answer is an error
proc memory_setup_slack {corner} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::memory_masters} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [string match -nocase *clk* [[$iterm getMTerm] getName]]} continue
      if {[$iterm getNet] eq "NULL"} continue
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $pins]} {
    error "memory_setup_slack: no data input of $::memory_masters found"
  }
  set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1 \
              -unique_paths_to_endpoint {*}[expr {$corner eq "" ? {} : [list -corner $corner]}]]
  if {![llength $ends]} {
    error "memory_setup_slack: no timed path to the [llength $pins] memory data inputs"
  }
  set worst [lindex [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0]
  return [list [get_property $worst slack] [get_full_name [get_property $worst endpoint]] \
            [llength $pins]]
}

# Setup and hold at each corner, the tree and the worst paths
proc report_corners {label} {
  set file $::build/reports/$label.timing.txt
  set out [open $file w]
  foreach corner {slow fast} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    set line [format "%s %s setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
    puts $line
    puts $out $line
  }
  set line [format "%s tns %.1f ps" $label [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $line
  puts $out $line
  lassign [memory_setup_slack slow] slack pin count
  set line [format "%s slow memory setup %.1f ps at %s (%d data inputs)" $label $slack $pin $count]
  puts $line
  puts $out $line
  close $out
  report_tns -digits 1 >> $file
  report_clock_skew -setup -digits 1 >> $file
  report_clock_skew -hold -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts "$label timing report: $file"
}
