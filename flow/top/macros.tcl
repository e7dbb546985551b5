# Merge-join top macro placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] query.tcl]

open_stage floorplan
set block [ord::get_db_block]
lassign [die_size] die_w die_h

# Snap to 0.432 um in x (sites and M5 tracks) and 0.048 um in y (M4 tracks of the bank pins)
proc snap_x {x} { return [expr {round($x / 0.432) * 0.432}] }
proc snap_y {y} { return [expr {round($y / 0.048) * 0.048}] }

# Place the clusters two below and two above the spine, the north pair mirrored to face it
set clusters [instances_of join_cluster]
if {[llength $clusters] != 4} {
  error "macros: expected 4 join_cluster instances, found [llength $clusters]"
}
lassign [master_size join_cluster] cluster_w cluster_h
set north_y [expr {$die_h - $edge - $cluster_h}]
set west_sites [list [list $edge $edge R0] [list $edge $north_y MX]]
foreach inst [list [lindex $clusters 0] [lindex $clusters 2]] site $west_sites {
  lassign $site x y orient
  puts "macros: $inst at ($x, $y) $orient"
  place_macro -macro_name $inst -location [list $x $y] -orientation $orient
}

# Put the east pair one channel east of the west pair
# place_macro snaps each cluster to its tracks, so step west until the channel is no wider
# than planned.
set west_edge [um [[[$block findInst [lindex $clusters 0]] getBBox] xMax]]
set east_x [expr {$west_edge + $channel_w}]
foreach inst [list [lindex $clusters 1] [lindex $clusters 3]] y [list $edge $north_y] orient {R0 MX} {
  set x $east_x
  while 1 {
    place_macro -macro_name $inst -location [list $x $y] -orientation $orient
    set channel [expr {[um [[[$block findInst $inst] getBBox] xMin]] - $west_edge}]
    if {$channel <= $channel_w + 1e-6} break
    set x [expr {$x - 0.048}]
  }
  puts [format "macros: %s at (%.3f, %.3f) %s, channel %.3f um" $inst $x $y $orient $channel]
}

# The routing abstract's M6 columns must each fall inside one gcell column at every cluster
check_cluster_columns

# Put the bank row in the middle of the spine
lassign [window_banks] a_banks b_banks
lassign [master_size fakeram_256x128] bank_w bank_h
set spine_y [expr {$edge + $cluster_h}]
set spine_h [expr {$die_h - 2 * ($edge + $cluster_h)}]
set bank_y [snap_y [expr {$spine_y + ($spine_h - $bank_h) / 2}]]
set bank_pitch [expr {$bank_w + $pin_channel_w}]

# Place the A banks from the west end, mirrored so that their pins face the centre, bank 0 nearest it
set x $fabric_w
foreach inst [lreverse $a_banks] {
  set bank_x [snap_x $x]
  puts "macros: $inst at ($bank_x, $bank_y) MY"
  place_macro -macro_name $inst -location [list $bank_x $bank_y] -orientation MY
  set x [expr {$x + $bank_pitch}]
}
set centre_west $x

# Place the B banks from the east end, pins facing west to the centre, bank 0 nearest it
set x [expr {$die_w - $fabric_w - $bank_w}]
foreach inst [lreverse $b_banks] {
  set bank_x [snap_x $x]
  puts "macros: $inst at ($bank_x, $bank_y) R0"
  place_macro -macro_name $inst -location [list $bank_x $bank_y] -orientation R0
  set x [expr {$x - $bank_pitch}]
}
set centre_east [expr {$x + $bank_w}]

# Put the carry memory in the middle of the centre, pins facing west
set carry [instances_of fakeram7_128x64]
if {[llength $carry] != 1} {
  error "macros: expected one fakeram7_128x64, found [llength $carry]"
}
lassign [master_size fakeram7_128x64] carry_w carry_h
set carry_x [snap_x [expr {($centre_west + $centre_east - $carry_w) / 2}]]
set carry_y [snap_y [expr {$spine_y + ($spine_h - $carry_h) / 2}]]
puts [format "macros: centre from %.2f to %.2f um" $centre_west $centre_east]
puts "macros: [lindex $carry 0] at ($carry_x, $carry_y) R0"
place_macro -macro_name [lindex $carry 0] -location [list $carry_x $carry_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Remove the rows beside the clusters, cut the rows under the other macros with a halo and add taps
remove_cluster_rows
tapcell -distance $tap_distance -tapcell_master $kit(TAP_CELL_NAME) -endcap_master $kit(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage macros
