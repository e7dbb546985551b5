# Merge-join top: stages that time one corner alone, as sign-off does

# Open a stage after the tree at one corner alone, as sign-off times it
# With both corners loaded, at_mean_arrival picks the one register whose clock arrival is nearest
# the mean at both, while sign-off loads one corner a session and picks the register nearest that
# corner's mean. The port budgets then count from another register: on the top of the 159.84 um
# cluster the flow's final report read +2.2 ps hold at FF, and sign-off read -1.2 ps from
# scan_in[77] (runs/join_cluster_outline.rst). The stages that judge one corner open it alone.
proc open_corner_stage {name corner} {
  if {![dict exists {slow WC fast BC} $corner]} {
    error "open_corner_stage: corner $corner is neither slow nor fast"
  }
  set kit_corner [dict get {slow WC fast BC} $corner]
  foreach lib [concat $::kit(${kit_corner}_NLDM_LIB_FILES) $::kit(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  read_liberty [file join $::env(CLUSTER_VIEWS) join_cluster_$corner.lib]
  read_db $::build/$name.odb
  source $::kit(SET_RC_TCL)
  set_wire_rc -clock -layer $::clock_rc_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  # The parasitics are read before the SDC, whose port budgets time the clock tree
  read_spef $::build/route.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  # The limits are the constraints' and the kit's only, as sign-off's; the flow's own fanout
  # limit for repair is left out
  set_dont_use [lmap cell $::kit(DONT_USE_CELLS) {
    if {$cell in {SDF* ICG*}} continue
    set cell
  }]
  set references [lsort [array names ::clock_arrival::chosen]]
  if {[llength $references] != 2} {
    error "open_corner_stage: [llength $references] port-budget reference registers, not 2"
  }
  puts "$corner alone: port budgets count from [join $references {, }]"
}

# Worst setup and hold of a session with one corner, and its slew and capacitance misses
proc report_corner_alone {label corner} {
  set file $::build/reports/$label.timing.txt
  set out [open $file w]
  set line [format "%s %s alone setup %.1f ps, hold %.1f ps" $label $corner \
              [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $line
  puts $out $line
  # No fanout limit is set in these sessions, and OpenSTA's fanout count then crashes
  if {$corner eq "slow"} {
    lassign [memory_setup_slack ""] slack pin count
    set line [format "%s slow alone memory setup %.1f ps at %s (%d data inputs)" $label $slack $pin $count]
    puts $line
    puts $out $line
  }
  set line [format "%s %s alone slew %d, capacitance %d pins over their limits" $label $corner \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  puts $out $line
  close $out
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
  puts "$label timing report: $file"
}

# Stop the stage when the corner alone misses the check that sign-off makes there: setup at the
# slow corner or hold at the fast one below zero, or a pin over its slew or capacitance limit
proc check_corner_alone {label check} {
  set side [dict get {setup max hold min} $check]
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  if {$slack < 0 || $slew > 0 || $capacitance > 0} {
    error [format "%s: %s %.2f ps, %d pins over the slew limit, %d over the capacitance limit" \
             $label $check $slack $slew $capacitance]
  }
  puts [format "%s: %s %.2f ps, no pin over the slew or capacitance limit" $label $check $slack]
}
