# Standard-cell density of a placed database in square bins of the rows' area
# Usage: ODB=build/merge_join/global_route.odb BIN_UM=10 openroad -exit -no_init scripts/density_map.tcl
# Prints the number of bins over 70, 80 and 90% and the densest bins. Bins with under 30% of their
# area in rows (under macros, in the channels) are left out and counted.

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  error "density_map: set ODB to an existing database"
}
set bin_um [expr {[info exists ::env(BIN_UM)] ? $::env(BIN_UM) : 10}]
read_db $::env(ODB)
set block [ord::get_db_block]
set bin [expr {int($bin_um * [$block getDbUnitsPerMicron])}]

# Add a box's overlap with each bin to an array
proc add_box {name box} {
  upvar #0 $name total
  global bin
  for {set i [expr {[$box xMin] / $bin}]} {$i <= ([$box xMax] - 1) / $bin} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= ([$box yMax] - 1) / $bin} {incr j} {
      set dx [expr {min([$box xMax], ($i + 1) * $bin) - max([$box xMin], $i * $bin)}]
      set dy [expr {min([$box yMax], ($j + 1) * $bin) - max([$box yMin], $j * $bin)}]
      if {$dx > 0 && $dy > 0} {
        if {![info exists total($i,$j)]} {
          set total($i,$j) 0.0
        }
        set total($i,$j) [expr {$total($i,$j) + double($dx) * $dy}]
      }
    }
  }
}

array set cells {}
array set rows {}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  add_box cells [$inst getBBox]
  incr count
}
foreach row [$block getRows] {
  add_box rows [$row getBBox]
}
if {$count == 0 || [array size rows] == 0} {
  error "density_map: no standard cells or no rows in $::env(ODB)"
}

set bins {}
set skipped 0
foreach key [array names rows] {
  if {$rows($key) < 0.3 * $bin * $bin} {
    incr skipped
    continue
  }
  set used [expr {[info exists cells($key)] ? $cells($key) : 0.0}]
  lappend bins [list $key [expr {$used / $rows($key)}]]
}
set bins [lsort -real -decreasing -index 1 $bins]
foreach limit {0.7 0.8 0.9} {
  set over($limit) 0
  foreach entry $bins {
    if {[lindex $entry 1] > $limit} {
      incr over($limit)
    }
  }
}
puts [format "density_map: %d cells, %d bins of %g um, %d left out, over 70%%: %d, over 80%%: %d, over 90%%: %d" \
  $count [llength $bins] $bin_um $skipped $over(0.7) $over(0.8) $over(0.9)]
foreach entry [lrange $bins 0 19] {
  lassign $entry key density
  lassign [split $key ,] i j
  puts [format "density_map: (%g..%g, %g..%g) um %.0f%%" [expr {$i * $bin_um}] [expr {($i + 1) * $bin_um}] \
    [expr {$j * $bin_um}] [expr {($j + 1) * $bin_um}] [expr {$density * 100}]]
}
