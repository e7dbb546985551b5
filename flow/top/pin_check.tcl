# Merge-join top pin clearance check
# Every signal pin box against the supply straps and the other signal pins on its layer. The
# detailed router cannot move a pin, so a pin on or beside a strap, or beside another pin, stays a
# violation to the end of the route; this check reads the placement before the route is run.
# Fails on any pin closer than the limits below, and when it finds no pins or no straps.

set db_file $::env(PIN_CHECK_ODB)
set report $::env(PIN_CHECK_REPORT)

# Clearances: 0.1 um from a strap (the M6 straps are 0.288 um wide and take more than the minimum
# spacing; the route's misses beside them were at 0.055 um and less) and 0.05 um from another pin
# (less than one M7 track between the boxes)
set strap_clearance 0.1
set pin_clearance 0.05

read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Signal pin boxes by layer
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pins [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
    }
  }
}
if {[dict size $pins] == 0} {
  error "pin_check: no signal pins in $db_file"
}

# Strap boxes on the pins' layers
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {![dict exists $pins $layer]} continue
      dict lappend straps $layer [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] [$net getName]]
    }
  }
}
if {[dict size $straps] == 0} {
  error "pin_check: no supply straps on the pins' layers in $db_file"
}

# Gap between two boxes in database units, 0 when they touch or overlap
proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  return [expr {max($dx, $dy)}]
}

set out [open $report w]
set misses 0
set checked 0
dict for {layer boxes} $pins {
  set layer_straps [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}]
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    set pin [lindex $boxes $i]
    incr checked
    foreach strap $layer_straps {
      set gap [box_gap $pin $strap]
      if {$gap < $strap_clearance * $dbu} {
        puts $out [format "strap %s %s %.3f um from %s" $layer [lindex $pin 4] [expr {double($gap) / $dbu}] \
          [lindex $strap 4]]
        incr misses
      }
    }
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set other [lindex $boxes $j]
      set gap [box_gap $pin $other]
      if {$gap < $pin_clearance * $dbu} {
        puts $out [format "pin %s %s %.3f um from %s" $layer [lindex $pin 4] [expr {double($gap) / $dbu}] \
          [lindex $other 4]]
        incr misses
      }
    }
  }
}
set summary [format "pin_check: %d signal pin boxes on %s, %d closer than %.2f um to a strap or %.2f um to a pin" \
  $checked [join [lsort [dict keys $pins]] ","] $misses $strap_clearance $pin_clearance]
puts $out $summary
close $out
puts $summary
if {$misses > 0} {
  error "pin_check: $misses misses, see $report"
}
