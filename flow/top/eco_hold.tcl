# Merge-join top hold ECO at the fast corner alone, on the ECO stage's database
#
# Sign-off times one corner a session, and so picks the port budgets' reference register at that
# corner alone (open_corner_stage in corner_alone.tcl). This stage opens the fast corner alone, as
# sign-off does, and mends each endpoint whose hold slack is below the margin by threshold-voltage
# swaps, which keep every cell's size and pins and so every routed wire:
#   1. the capturing register to a faster flavour (its hold time and clock-to-output change),
#   2. the data path's cells to a slower flavour,
#   3. the clock buffers that drive the capturing register's clock pin, nearest first, to a
#      faster flavour, so that the capture edge comes earlier.
# A swap stays only if the endpoint's slack rises and no other endpoint below the margin comes
# in or loses slack. Setup at the slow corner is then judged alone by the eco_slow stage.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] corner_alone.tcl]

# Hold kept at FF above sign-off's zero, in ps. The session reads the same extraction as the
# flow's stages; on the top of the 159.84 um cluster it gave the miss from scan_in[77] as
# -1.154 ps, as sign-off did.
set eco_fast_hold_margin 2.0
# The clock buffers tried above a register, nearest first
set eco_clock_levels 2
set flavours {R L SL}

open_corner_stage eco fast
report_corner_alone eco_hold_before fast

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

# {endpoint pin name: slack in ps} of the endpoints below the margin, retimed
proc hold_misses {margin} {
  sta::arrivals_invalid
  set misses {}
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 10000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    dict set misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $misses
}

# An endpoint's pin, or its port
proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    return $pin
  }
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "eco_hold: endpoint $name is neither one pin nor one port"
  }
  return $port
}

# An endpoint's hold slack in ps, retimed
proc endpoint_slack {name} {
  sta::arrivals_invalid
  set path [lindex [find_timing_paths -path_delay min -to [endpoint_object $name] -endpoint_path_count 1] 0]
  if {$path eq ""} {
    error "eco_hold: no hold path to $name"
  }
  return [get_property $path slack]
}

# Whether a swap kept the other endpoints: none comes below the margin, none there loses slack
proc others_kept {before after endpoint} {
  dict for {pin slack} $after {
    if {$pin eq $endpoint} continue
    if {![dict exists $before $pin] || $slack < [dict get $before $pin] - 0.001} {
      return 0
    }
  }
  return 1
}

# The flavours of a cell in the order to try: faster ones for the capture side, slower ones for
# the data path
proc flavour_candidates {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
    return {}
  }
  set i [lsearch $::flavours $flavour]
  if {$direction eq "faster"} {
    set next [lrange $::flavours [expr {$i + 1}] end]
  } else {
    set next [lreverse [lrange $::flavours 0 [expr {$i - 1}]]]
  }
  return [lmap f $next { string cat $base $f }]
}

# Try a cell's candidates; keep the one that raises the endpoint most and keeps the others.
# Returns the endpoint's slack afterwards.
proc try_swaps {name candidates endpoint slack0 misses0} {
  set inst [get_cells $name]
  set dbmaster0 [[sta::sta_to_db_inst $inst] getMaster]
  set master [$dbmaster0 getName]
  set best $master
  set best_slack $slack0
  foreach candidate $candidates {
    set dbmaster [[ord::get_db] findMaster $candidate]
    if {$dbmaster eq "NULL" || [get_lib_cells -quiet */$candidate] eq ""} continue
    if {[master_footprint $dbmaster] ne [master_footprint $dbmaster0]} {
      error "eco_hold: $candidate differs from $master in size or pins"
    }
    if {![replace_cell $inst $candidate]} {
      error "eco_hold: $name was not swapped to $candidate"
    }
    set misses [hold_misses $::eco_fast_hold_margin]
    set slack [endpoint_slack $endpoint]
    if {$slack > $best_slack + 0.001 && [others_kept $misses0 $misses $endpoint]} {
      set best $candidate
      set best_slack $slack
    }
  }
  if {![replace_cell $inst $best]} {
    error "eco_hold: $name was not swapped back to $best"
  }
  if {$best ne $master} {
    puts [format "eco_hold: %s %s to %s, hold at %s %.2f ps to %.2f ps" $name $master $best \
            $endpoint $slack0 $best_slack]
  }
  return $best_slack
}

# The cells to try for one endpoint, in order: the register, the data path, the clock buffers
proc hold_candidates {endpoint} {
  set found {}
  set pin [endpoint_object $endpoint]
  set register [get_cells -quiet -of_objects $pin]
  set name ""
  set master ""
  if {[llength $register] == 1} {
    set name [get_full_name $register]
    set master [[[sta::sta_to_db_inst $register] getMaster] getName]
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    lappend found $name [flavour_candidates $master faster]
  }
  set path [lindex [find_timing_paths -path_delay min -to $pin -endpoint_path_count 1] 0]
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] != 1 || [get_full_name $cell] eq $name} continue
    set cell_master [[[sta::sta_to_db_inst $cell] getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG)} $cell_master]} continue
    lappend found [get_full_name $cell] [flavour_candidates $cell_master slower]
  }
  # The clock pin's drivers, level by level, through buffers only (the kit's registers clock on CLK)
  if {![regexp {^(SDF|DFF)} $master]} {
    return $found
  }
  set clock_pin [get_pins -quiet $name/CLK]
  for {set level 0} {$level < $::eco_clock_levels} {incr level} {
    if {[llength $clock_pin] != 1} break
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set buffer [get_cells -of_objects $driver]
    set buffer_master [[[sta::sta_to_db_inst $buffer] getMaster] getName]
    if {![regexp {^BUF} $buffer_master]} break
    lappend found [get_full_name $buffer] [flavour_candidates $buffer_master faster]
    set clock_pin [get_pins -of_objects $buffer -filter "direction == input"]
  }
  return $found
}

set misses [hold_misses $eco_fast_hold_margin]
puts "eco_hold: [dict size $misses] endpoints below $eco_fast_hold_margin ps at FF alone"
set mended 0
dict for {endpoint slack0} $misses {
  set slack $slack0
  foreach {name candidates} [hold_candidates $endpoint] {
    if {$slack >= $eco_fast_hold_margin} break
    if {![llength $candidates]} continue
    set slack [try_swaps $name $candidates $endpoint $slack [hold_misses $eco_fast_hold_margin]]
  }
  if {$slack >= $eco_fast_hold_margin} {
    incr mended
  } else {
    puts [format "eco_hold: %s stays at %.2f ps" $endpoint $slack]
  }
}
puts "eco_hold: $mended of [dict size $misses] endpoints brought to $eco_fast_hold_margin ps"
report_corner_alone eco_hold fast
check_corner_alone eco_hold hold

# Every changed cell keeps its footprint and pins, so the routed wires stay
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco_hold: new cell $name"
  }
  set old [dict get $before $name]
  if {$old ne [[$inst getMaster] getName]} {
    if {[master_footprint [[ord::get_db] findMaster $old]] ne [master_footprint [$inst getMaster]]} {
      error "eco_hold: $name changed from $old to [[$inst getMaster] getName], another footprint"
    }
    incr changed
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco_hold: [dict size $before] cells before, [llength [$block getInsts]] after"
}
puts "eco_hold: $changed cells swapped to another flavour, none added, moved or removed"
if {![design_is_routed]} {
  error "eco_hold: unrouted nets remain"
}

save_stage eco_hold
