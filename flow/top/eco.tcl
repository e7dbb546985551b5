# Merge-join top ECO on the routed database: threshold-voltage swaps that keep every wire

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] estimate.tcl]
source [file join [file dirname [info script]] slew_report.tcl]

# An ECO that adds or moves cells must route again, and on the top that route stopped on
# DRT-1231 at an untouched register and then ended with 4,363 violations (runs/top_eco.rst). A
# cell of the kit has the same size and pins in each threshold-voltage flavour (R, L, SL), so
# this ECO only swaps flavours: the routed wires and the extraction stay as they are, and the
# stage stops if a swapped cell's footprint or pins differ.
#
# Setup is repaired to this margin: sign-off read the outputs 6.9 ps worse than the flow on the
# route of 2590c96 (it times one corner a session, and the port budgets' reference register
# moves with it). A swap is undone if it takes any hold slack on the cell below the hold margin,
# unless the slack was lower before.
set eco_setup_margin 15
set eco_hold_margin 8

open_clocked_stage route
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
report_corners eco_before

# Setup at the clusters' inputs with the views' optimism added, hold as the constraints give it
# (estimate.tcl)
set_cluster_view_margin eco
report_corners eco_cluster_margin

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The footprint of a master: its size and each pin's shapes
proc master_footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set pin [list [$mterm getName]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [lsort $pin]
  }
  return $shapes
}

# Worst setup and hold slack over an instance's pins
# After replace_cell swaps and swaps back, the timer's incremental slacks went stale: the whole
# design read -1138 ps at SS in this session and +11.1 ps in a fresh one. Each query therefore
# retimes the arrivals first.
proc instance_slacks {inst} {
  sta::arrivals_invalid
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects $inst] {
    set s [get_property $pin slack_max]
    set h [get_property $pin slack_min]
    if {$s ne "INF" && $s < $setup} { set setup $s }
    if {$h ne "INF" && $h < $hold} { set hold $h }
  }
  return [list $setup $hold]
}

# Swap an instance to the fastest flavour that improves its setup slack and keeps its hold
proc swap_flavour {name inst flavours hold_margin} {
  set dbmaster0 [[sta::sta_to_db_inst $inst] getMaster]
  set master [$dbmaster0 getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
    return 0
  }
  lassign [instance_slacks $inst] setup0 hold0
  set best $master
  set best_setup $setup0
  foreach next [lrange $flavours [expr {[lsearch $flavours $flavour] + 1}] end] {
    set candidate $base$next
    set dbmaster [[ord::get_db] findMaster $candidate]
    if {$dbmaster eq "NULL" || [get_lib_cells -quiet */$candidate] eq ""} continue
    if {[master_footprint $dbmaster] ne [master_footprint $dbmaster0]} {
      error "eco: $candidate differs from $master in size or pins"
    }
    if {![replace_cell $inst $candidate]} {
      error "eco: $name was not swapped to $candidate"
    }
    lassign [instance_slacks $inst] setup hold
    if {$setup > $best_setup && $hold >= min($hold0, $hold_margin)} {
      set best $candidate
      set best_setup $setup
    }
  }
  if {![replace_cell $inst $best]} {
    error "eco: $name was not swapped back to $best"
  }
  if {$best eq $master} {
    return 0
  }
  puts [format "eco: %s %s to %s, setup %.1f ps to %.1f ps" $name $master $best $setup0 $best_setup]
  return 1
}

# Registers: the resizer's moves leave them as they are, and the worst outputs start on scan
# flops of drive 1 whose output wires the route made longer than the estimate. Each register
# that starts a path below the setup margin at SS takes the fastest flavour that improves its
# setup slack and keeps its hold.
# The port budgets count from the clock pin of one register of each clock (at_mean_arrival of
# the constraints); those two registers are left as they are, so that each reference stays the
# cell that the constraints chose.
set flavours {R L SL}
set register_swaps 0
set registers {}
set references {}
foreach key [array names ::clock_arrival::chosen] {
  set label [lindex [split $key ,] 1]
  dict set references [string range $label 0 [expr {[string last / $label] - 1}]] 1
}
if {[dict size $references] != 2} {
  error "eco: [dict size $references] port-budget reference registers found, not 2"
}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 \
                -endpoint_path_count 1 -slack_max $eco_setup_margin] {
  set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {[llength $cell] != 1} continue
  if {[dict exists $references [get_full_name $cell]]} continue
  if {[regexp {^(SDF|DFF)} [[[sta::sta_to_db_inst $cell] getMaster] getName]]} {
    dict set registers [get_full_name $cell] $cell
  }
}
dict for {name inst} $registers {
  if {[swap_flavour $name $inst $flavours $eco_hold_margin]} {
    incr register_swaps
  }
}
puts "eco: [dict size $registers] registers start paths below $eco_setup_margin ps, $register_swaps swapped"
report_corners eco_registers

# Cells on the paths that stay below the margin, worst paths first
# Each swap retimes the design, so a round takes the cells of the worst paths only.
set eco_cells_per_round 40
set eco_cell_rounds 3
set cell_swaps 0
for {set round 1} {$round <= $eco_cell_rounds} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100 \
                  -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] != 1} continue
      set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG)} $master] || ![regexp {_ASAP7_75t_(R|L)$} $master]} continue
      if {[dict size $cells] < $eco_cells_per_round} {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  set swapped 0
  dict for {name inst} $cells {
    if {[swap_flavour $name $inst $flavours $eco_hold_margin]} {
      incr swapped
    }
  }
  puts "eco: round $round, [dict size $cells] cells on paths below $eco_setup_margin ps, $swapped swapped"
  incr cell_swaps $swapped
  if {$swapped == 0} break
}
report_corners eco_repaired

# Slew: the routed wires make some transitions longer than the repair's estimate (on the top of
# the 159.84 um cluster, an OAI21x1 driving four clock gate enables of a lane reader reached
# 327.3 ps at SS against the 320 ps limit, runs/join_cluster_outline.rst). The driver of each
# pin over its limit takes the first faster flavour that brings every pin of its net this far
# below the limit and keeps its hold, else the fastest that lowers the slew.
set eco_slew_margin_percent 5

# The pins over their slew limit and each one's limit in ps (parse_slew_report in
# slew_report.tcl)
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set pins [parse_slew_report [sta::redirect_string_end]]
  set count [sta::max_slew_violation_count]
  if {$count != [dict size $pins]} {
    error "eco: the slew report lists [dict size $pins] pins, the timer counts $count"
  }
  return $pins
}

# The worst slew over a net's pins, retimed
proc net_slew {net} {
  sta::arrivals_invalid
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

set slew_drivers {}
set slew_limits {}
dict for {name limit} [slew_violators] {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "eco: the net of $name has [llength $drivers] drivers, not 1"
  }
  set driver [get_full_name [get_cells -of_objects $drivers]]
  dict set slew_drivers $driver $net
  if {![dict exists $slew_limits $driver] || $limit < [dict get $slew_limits $driver]} {
    dict set slew_limits $driver $limit
  }
}
set slew_swaps 0
dict for {name net} $slew_drivers {
  set inst [get_cells $name]
  set dbmaster0 [[sta::sta_to_db_inst $inst] getMaster]
  set master [$dbmaster0 getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
    puts "eco: slew driver $name ($master) has no faster flavour"
    continue
  }
  lassign [instance_slacks $inst] setup0 hold0
  set slew0 [net_slew $net]
  set target [expr {[dict get $slew_limits $name] * (1.0 - $eco_slew_margin_percent / 100.0)}]
  set best $master
  set best_slew $slew0
  foreach next [lrange $flavours [expr {[lsearch $flavours $flavour] + 1}] end] {
    set candidate $base$next
    set dbmaster [[ord::get_db] findMaster $candidate]
    if {$dbmaster eq "NULL" || [get_lib_cells -quiet */$candidate] eq ""} continue
    if {[master_footprint $dbmaster] ne [master_footprint $dbmaster0]} {
      error "eco: $candidate differs from $master in size or pins"
    }
    if {![replace_cell $inst $candidate]} {
      error "eco: $name was not swapped to $candidate"
    }
    lassign [instance_slacks $inst] setup hold
    set slew [net_slew $net]
    if {$hold < min($hold0, $eco_hold_margin) || $slew >= $best_slew} continue
    set best $candidate
    set best_slew $slew
    if {$slew <= $target} break
  }
  if {![replace_cell $inst $best]} {
    error "eco: $name was not swapped back to $best"
  }
  if {$best ne $master} {
    incr slew_swaps
    puts [format "eco: %s %s to %s, slew %.1f ps to %.1f ps" $name $master $best $slew0 $best_slew]
  }
}
sta::arrivals_invalid
set slew_left [dict size [slew_violators]]
puts "eco: [dict size $slew_drivers] drivers of pins over the slew limit, $slew_swaps swapped, $slew_left pins over it left"
report_corners eco_slew

# Every changed cell keeps its footprint and pins, so the routed wires stay
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: new cell $name"
  }
  set old [dict get $before $name]
  if {$old ne [[$inst getMaster] getName]} {
    if {[master_footprint [[ord::get_db] findMaster $old]] ne [master_footprint [$inst getMaster]]} {
      error "eco: $name changed from $old to [[$inst getMaster] getName], another footprint"
    }
    incr changed
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco: [dict size $before] cells before, [llength [$block getInsts]] after"
}
puts "eco: $changed cells swapped to another flavour, none added, moved or removed"
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

save_stage eco
