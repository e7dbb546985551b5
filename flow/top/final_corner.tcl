# Merge-join top final timing, one corner a session

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] corner_alone.tcl]

set final_corner $::env(FINAL_CORNER)
if {![dict exists {slow WC fast BC} $final_corner]} {
  error "final_corner: corner $final_corner is neither slow nor fast"
}

# Open the final database and its own extraction at this corner alone, as sign-off times it
# The final stage times both corners in one session, where the port budgets count from another
# reference register (corner_alone.tcl), so its report is not sign-off's.
read_kit_libs [dict get {slow WC fast BC} $final_corner]
read_liberty [file join $::env(CLUSTER_VIEWS) join_cluster_$final_corner.lib]
read_db $build/final.odb
source $kit(SET_RC_TCL)
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set references [lsort [array names ::clock_arrival::chosen]]
if {[llength $references] != 2} {
  error "final_corner: [llength $references] port-budget reference registers, not 2"
}
puts "$final_corner alone: port budgets count from [join $references {, }]"

# Report the corner's worst paths, slew and capacitance
report_corner_alone final_$final_corner $final_corner
