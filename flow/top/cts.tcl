# Merge-join top clock trees

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] query.tcl]

read_cluster_lib
open_stage place
# Legalize with the placement's padding (settings.tcl)
set_placement_padding -global -left $place_padding_sites -right $place_padding_sites
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer $clock_rc_layer

# Split every clock gate with more registers than a leaf net takes, or with registers spread
# wider than the span below
# The tree builder puts a gate at the end of the register tree and builds a subtree below it,
# so the gate's clock runs ahead of its registers' by the subtree's depth and its enable loses
# that time. Copies of the gate, each driving one group of nearby registers, need no subtree.
# A copy whose registers spread over 228 um had the routed top's worst clock slew. A span of
# 60 um cures it with a third of the copies and buffers that 40 um takes.
set gate_max_span 60.0
proc split_groups {sinks limit} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= $::gate_max_span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

# The memories' columns: the bank row takes M6 for the buses that cross it, so a clock net
# with sinks on both sides of a memory is routed round the row's end. In the global route of
# the earlier tree such leaf nets came out over 100 ps later than their neighbours at the fast
# corner, and hold failed by up to 140 ps between registers on either side of a bank
# (runs/top_route.rst).
set column_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memory_masters} continue
  set box [$inst getBBox]
  lappend column_macros [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]] [um [$box yMax]]]
}
if {[llength $column_macros] != 9} {
  error "cts: expected 9 memories for the columns, found [llength $column_macros]"
}

# The side of each memory that a point lies on, for the memories level with it
proc column_key {x y} {
  set key {}
  foreach macro $::column_macros {
    lassign $macro cx y0 y1
    if {$y >= $y0 - $::macro_halo && $y <= $y1 + $::macro_halo} {
      lappend key [expr {$x > $cx}]
    } else {
      lappend key -
    }
  }
  return $key
}

# Groups of at most the limit, none of them across a memory
proc column_groups {sinks limit} {
  set buckets [dict create]
  foreach sink $sinks {
    dict lappend buckets [column_key [lindex $sink 1] [lindex $sink 2]] $sink
  }
  set groups {}
  foreach key [lsort [dict keys $buckets]] {
    lappend groups {*}[split_groups [dict get $buckets $key] $limit]
  }
  return $groups
}

set gates 0
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [scan_centre [[$iterm getInst] getBBox]] x y
    lappend sinks [list $iterm $x $y]
  }
  set groups [column_groups $sinks $gate_max_registers]
  if {[llength $groups] < 2} continue
  incr gates
  set inputs {}
  foreach pin {CLK ENA SE} {
    dict set inputs $pin [[$inst findITerm $pin] getNet]
  }
  foreach group [lrange $groups 1 end] {
    incr copies
    set copy [odb::dbInst_create $block $master [$inst getName]_copy_$copies]
    dict for {pin net} $inputs {
      [$copy findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block [$output getName]_copy_$copies]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set xs 0.0
    set ys 0.0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    $copy setLocation [expr {int($xs / [llength $group] * $dbu)}] [expr {int($ys / [llength $group] * $dbu)}]
    $copy setPlacementStatus PLACED
  }
  set xs 0.0
  set ys 0.0
  foreach sink [lindex $groups 0] {
    lassign $sink iterm x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  $inst setLocation [expr {int($xs / [llength [lindex $groups 0]] * $dbu)}] [expr {int($ys / [llength [lindex $groups 0]] * $dbu)}]
}
puts "cts: split $gates clock gates, $copies copies added"
global_connect
detailed_placement

# Take the memories' and the clusters' clock pins off the clocks
# The tree builder puts macros on a tree of their own, clocked apart from the registers that
# they talk to. The memories join the register tree after it is built; the clusters get a tree
# of their own, early by their own insertion delay (design review R13).
set memories {}
set clusters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $memory_masters} {
    foreach pin $memory_clock_pins {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      $iterm disconnect
      lappend memories [list $inst $pin $net]
      puts "cts: [$inst getName]/$pin off [$net getName]"
    }
  } elseif {$master eq "join_cluster"} {
    set iterm [$inst findITerm $cluster_clock_pin]
    set net [$iterm getNet]
    $iterm disconnect
    lappend clusters [list $inst $net]
    puts "cts: [$inst getName]/$cluster_clock_pin off [$net getName]"
  }
}
if {[llength $memories] != 9 || [llength $clusters] != 4} {
  error "cts: expected 9 memory and 4 cluster clock pins, found [llength $memories] and [llength $clusters]"
}

# Remove the buffers that placement's repair put on the clock ports' wires
# Left in, they would stand ahead of the trees' roots and add their delay to every register.
foreach port {clk_join clk_fabric} {
  set buffers {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  puts "cts: [llength $buffers] buffers on $port's wires before the tree"
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
}

# Build the register trees of clk_join and clk_fabric
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# Move every sink that lies across a memory from its leaf buffer onto the nearest leaf net of
# the same tree whose buffer is on the sink's side. The tree builder clusters sinks without
# regard to the memories, and its diameter limit does not hold for the merged clusters.
# The clock gates' tree and the registers' tree hang on the same port, so a leaf takes only
# sinks of its own kind. A gate moved onto a register leaf clocks its registers a whole gate
# subtree late.
# Move as well every sink that the tree builder hung on a net above the leaves, since it is
# clocked a stage ahead of its neighbours.
proc across_memory {x0 y0 x1 y1} {
  foreach macro $::column_macros {
    lassign $macro cx bottom top
    set low [expr {$bottom - $::macro_halo}]
    set high [expr {$top + $::macro_halo}]
    if {$y0 >= $low && $y0 <= $high && $y1 >= $low && $y1 <= $high && ($x0 - $cx) * ($x1 - $cx) < 0} {
      return 1
    }
  }
  return 0
}

proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The net at the head of the buffer chain above a net: a port's or a clock gate's output
proc tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_clock_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![is_clock_buffer [$iterm getInst]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Whether a net drives tree buffers, leaving out the tree builder's dummy loads
proc feeds_buffers {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [is_clock_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc sink_kind {iterm} {
  return [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gate" : "register"}]
}

set leaf_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [leaf_sinks $net]] == 0} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![is_clock_buffer $driver]} continue
  set root [[tree_root $net] getName]
  foreach kind [lsort -unique [lmap iterm [leaf_sinks $net] {sink_kind $iterm}]] {
    dict lappend leaf_nets [list $root $kind] [list $net {*}[scan_centre [$driver getBBox]]]
  }
}
set moved 0
set moved_kinds {gate 0 register 0}
set stuck 0
dict for {key leaves} $leaf_nets {
  set kind [lindex $key 1]
  foreach leaf $leaves {
    lassign $leaf net dx dy
    foreach iterm [leaf_sinks $net] {
      if {[sink_kind $iterm] ne $kind} continue
      lassign [scan_centre [[$iterm getInst] getBBox]] sx sy
      if {![across_memory $dx $dy $sx $sy] && ![feeds_buffers $net]} continue
      set best ""
      foreach other $leaves {
        lassign $other onet ox oy
        if {$onet eq $net || [across_memory $ox $oy $sx $sy] || [feeds_buffers $onet]} continue
        if {[llength [leaf_sinks $onet]] >= $cts_leaf_max_sinks} continue
        set distance [expr {abs($ox - $sx) + abs($oy - $sy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $onet]
        }
      }
      if {$best eq ""} {
        incr stuck
        puts "cts: no $kind leaf net on the side of [[$iterm getInst] getName] in [$net getName]'s tree"
        continue
      }
      $iterm disconnect
      $iterm connect [lindex $best 1]
      dict incr moved_kinds $kind
      incr moved
    }
  }
}
puts "cts: $moved sinks moved to a leaf net on their side of the memories or off a net above the leaves ([dict get $moved_kinds gate] gates, [dict get $moved_kinds register] registers), $stuck left across"
if {$stuck} {
  error "cts: $stuck sinks remain across a memory from their leaf buffer"
}
set emptied 0
set found 1
while {$found} {
  set found 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    if {[[lindex [$net getITerms] 0] getIoType] ne "OUTPUT" || ![is_clock_buffer $driver]} continue
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr emptied
    set found 1
  }
}
puts "cts: $emptied leaf buffers left without sinks removed"

# Find the leaf nets of the ungated register tree with the net that drives each leaf buffer
proc ungated_leaves {root} {
  set leaves {}
  set queue [list [list $root NULL]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parent
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [list [[[$iterm getInst] findITerm Y] getNet] $net]
      } elseif {[string match SDFH* $master]} {
        incr registers
      }
    }
    if {$registers && $parent ne "NULL"} {
      lappend leaves [list $net $parent]
    }
  }
  return $leaves
}

proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [scan_centre [[$iterm getInst] getBBox]]
    }
  }
  error "cts: [$net getName] has no driver"
}

proc label_of {name} {
  regsub -all {[^A-Za-z0-9_]+} $name _ label
  return $label
}

# The point in the spine's rows nearest a pin, since the channels between the clusters have no rows
proc spine_point {x y} {
  lassign [spine_edges] south north
  set row_h [um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
  return [list $x [expr {min(max($y, $south + $::macro_halo), $north - $::macro_halo - $row_h)}]]
}

# Put a new buffer on the core side of a macro's pin, or at a point, and legalize it later
proc place_buffer {buffer x y} {
  $buffer setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
}

proc new_buffer {master name input output_name} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block $output_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return [list $buffer $net]
}

# Buffer every net into the leaves whose loads lie far from its driver at the loads' centre
# The tree builder's branch into the bank row drove 14 leaf buffers about 90 um away, and its
# slew at the leaf buffers' inputs reached 156 ps at the slow corner after the route.
# A net into the tree's inner levels keeps its driver, since a buffer there delays the whole
# subtree below it by a stage.
set far_load_distance 30.0
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set iterm
  }]
}

proc drives_tree_buffer {inst} {
  if {![is_clock_buffer $inst]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  return [expr {$output ne "NULL" && [feeds_buffers $output]}]
}

set far 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![is_clock_buffer $driver]} continue
  set loads [net_loads $net]
  if {[llength $loads] < 2} continue
  set xs 0.0
  set ys 0.0
  foreach iterm $loads {
    lassign [scan_centre [[$iterm getInst] getBBox]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set cx [expr {$xs / [llength $loads]}]
  set cy [expr {$ys / [llength $loads]}]
  lassign [scan_centre [$driver getBBox]] dx dy
  set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
  if {$distance <= $far_load_distance} continue
  set inner [lmap iterm $loads {if {[drives_tree_buffer [$iterm getInst]]} {[$iterm getInst] getName} else continue}]
  if {[llength $inner]} {
    puts [format "cts: %s drove %d loads %.1f um away, left as it is above %s" [$driver getName] [llength $loads] $distance [lindex $inner 0]]
    continue
  }
  incr far
  lassign [new_buffer [[$driver getMaster] getName] clkbuf_far_$far $net clknet_far_$far] buffer far_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $far_net
  }
  place_buffer $buffer $cx $cy
  puts [format "cts: %s drove %d loads %.1f um away, buffered at (%.1f, %.1f)" [$driver getName] [llength $loads] $distance $cx $cy]
}
puts "cts: $far far tree nets buffered at their loads"

# Hang each memory clock pin on a new buffer beside the nearest leaf buffer's own
# The new buffer shares the leaf buffer's input net, so the memory sees as many stages as the
# registers next to it.
set leaves [ungated_leaves [[$block findBTerm clk_join] getNet]]
puts "cts: [llength $leaves] ungated leaf nets on clk_join"
foreach memory $memories {
  lassign $memory inst pin old
  set iterm [$inst findITerm $pin]
  lassign [scan_centre [$iterm getBBox]] px py
  set best ""
  foreach leaf $leaves {
    lassign [driver_centre [lindex $leaf 0]] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance {*}$leaf]
    }
  }
  lassign $best distance leaf parent
  set label [label_of [$inst getName]]
  lassign [new_buffer $memory_clock_buffer clkbuf_memory_${label}_$pin $parent clknet_memory_${label}_$pin] buffer net
  $iterm connect $net
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set x [expr {[um [$box xMax]] + $macro_halo}]
  } else {
    set x [expr {[um [$box xMin]] - $macro_halo - [um [[$buffer getMaster] getWidth]]}]
  }
  place_buffer $buffer $x $py
  puts [format "cts: %s/%s on %s from %s, leaf driver %.1f um away" [$inst getName] $pin [$net getName] [$parent getName] $distance]
}

# Even out the tree's branches about each clock's mean register arrival
# The tree builder's delay buffers balance the gates' clock pins, not the registers below
# them, and the moves above shift some branches further. A late delay buffer is bypassed, any
# other late branch moves to its driver's input, and an early branch gets a buffer ahead of
# it: topmost branch first, one step a pass on the placement estimate. A driver left without
# loads is bypassed, such as the one above a far loads' buffer.
# A late branch moves up even when its driver has other branches.
# The passes hold the first pass's mean, since each delayed branch raises the mean and a
# moving mean keeps finding new branches; later passes take only branches further out, as
# each step also shifts its neighbours by a few ps.
set branch_tolerance 25.0
set branch_passes 4
set branch_hysteresis 5.0
set branch_buffer [lindex $cts_buffers 0]

proc tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return A
  } elseif {[string match ICG* $master]} {
    return CLK
  }
  return ""
}

proc pin_arrival {iterm} {
  set pin [sta::get_port_pin_error pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    return [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  error "cts: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Each tree cell's registers: clock, count, sum, min and max of their arrivals in ps
proc branch_figures {} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set figures [dict create]
  set drivers [dict create]
  set means [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set total 0.0
    dict for {pin corners} $pins {
      set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
      set total [expr {$total + $time}]
      set net [[sta::sta_to_db_pin $pin] getNet]
      while {$net ne "NULL"} {
        if {![dict exists $drivers $net]} {
          dict set drivers $net [net_driver $net]
        }
        set driver [dict get $drivers $net]
        if {$driver eq "" || [set input [tree_input $driver]] eq ""} break
        set name [$driver getName]
        if {[dict exists $figures $name]} {
          lassign [dict get $figures $name] c count sum low high
          dict set figures $name [list $clock [incr count] [expr {$sum + $time}] [expr {min($low, $time)}] [expr {max($high, $time)}]]
        } else {
          dict set figures $name [list $clock 1 $time $time $time]
        }
        set net [[$driver findITerm $input] getNet]
      }
    }
    dict set means $clock [expr {$total / [dict size $pins]}]
  }
  return [list $means $figures]
}

# The tree cells below a port, parents first
proc tree_cells {port} {
  set cells {}
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set input [tree_input $inst]
      if {$input eq "" || [[$iterm getMTerm] getName] ne $input} continue
      lappend cells $inst
      lappend queue [[$inst findITerm [expr {$input eq "A" ? "Y" : "GCLK"}]] getNet]
    }
  }
  return $cells
}

proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set bypassed 0
set hopped 0
set delayed 0
set target {}
for {set pass 1} {$pass <= $branch_passes} {incr pass} {
  lassign [branch_figures] means figures
  if {$pass == 1} {
    set target $means
  }

  # Pick the topmost late and early branches
  set changes {}
  foreach port {clk_join clk_fabric} {
    set done [dict create]
    foreach inst [tree_cells $port] {
      set name [$inst getName]
      if {![dict exists $figures $name]} continue
      set input [$inst findITerm [tree_input $inst]]
      set parent [net_driver [$input getNet]]
      if {$parent ne "" && [dict exists $done [$parent getName]]} {
        dict set done $name 1
        continue
      }
      lassign [dict get $figures $name] clock count sum low high
      set mean [dict get $target $clock]
      set offset [expr {$sum / $count - $mean}]
      set tolerance [expr {$pass == 1 ? $branch_tolerance : $branch_tolerance + $branch_hysteresis}]
      if {$offset > $tolerance} {
        if {[string match delaybuf_* $name]} {
          set delay [expr {[pin_arrival [lindex [net_loads [[$inst findITerm Y] getNet]] 0]] - [pin_arrival $input]}]
          set action bypass
        } elseif {$parent ne "" && [is_clock_buffer $parent]} {
          set delay [expr {[pin_arrival $input] - [pin_arrival [$parent findITerm A]]}]
          set action hop
        } else {
          continue
        }
        if {abs($offset - $delay) < $offset} {
          lappend changes [list $action $inst $offset $count]
          dict set done $name 1
        }
      } elseif {$offset < -$tolerance && $high - $mean < $tolerance} {
        lappend changes [list delay $inst $offset $count]
        dict set done $name 1
      }
    }
  }
  if {![llength $changes]} break

  # Bypass, move up or delay each branch
  foreach change $changes {
    lassign $change action inst offset count
    set name [$inst getName]
    if {$action eq "bypass"} {
      bypass_buffer $inst
      incr bypassed
    } elseif {$action eq "hop"} {
      set input [$inst findITerm [tree_input $inst]]
      set parent [net_driver [$input getNet]]
      $input disconnect
      $input connect [[$parent findITerm A] getNet]
      if {![llength [net_loads [[$parent findITerm Y] getNet]]]} {
        bypass_buffer $parent
      }
      incr hopped
    } else {
      incr delayed
      set input [$inst findITerm [tree_input $inst]]
      lassign [new_buffer $branch_buffer clkbuf_branch_$delayed [$input getNet] clknet_branch_$delayed] buffer net
      $input disconnect
      $input connect $net
      place_buffer $buffer {*}[scan_centre [$inst getBBox]]
    }
    puts [format "cts: pass %d, %s %s over %d registers %+.1f ps from the mean" $pass $action $name $count $offset]
  }
}
puts "cts: $bypassed delay buffers bypassed, $hopped branches moved above their driver, $delayed branches delayed"
dict for {clock mean} $means {
  puts [format "cts: %s registers %.1f ps, the first pass's mean %.1f ps" $clock $mean [dict get $target $clock]]
}

# Estimate again for the buffers below, which refuse parasitics that the edits above left stale
estimate_parasitics -placement

# Drive the port's wires with a strong buffer at the pin
# The port's own driver is weak, and both trees start from the pin.
set port_net [[$block findBTerm clk_join] getNet]
set loads {}
foreach iterm [$port_net getITerms] {
  lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
lassign [scan_centre [[$block findBTerm clk_join] getBBox]] px py
insert_buffer -buffer_cell $port_buffer -net [$port_net getName] -load_pins $loads \
  -buffer_name clkbuf_port_clk_join -net_name clknet_port_clk_join -location [spine_point $px $py]
set port_net [[[[lindex [[[$block findBTerm clk_join] getNet] getITerms] 0] getInst] findITerm Y] getNet]
$port_net setSigType CLOCK
puts "cts: clk_join port buffered onto [$port_net getName]"

# Give the clusters a tree of their own from the port: a root buffer on the die's centre line,
# halfway between the cluster rows, a branch buffer on that line straight between each column's
# two cluster pins, and a leaf buffer beside each cluster's pin. With one root net to all four
# leaf buffers (about 470 um), the global route's parasitics put the clusters' clock pins 145 ps
# later than the placement estimate had (runs/top_route.rst); the branches halve each net.
lassign [die_size] die_w die_h
lassign [new_buffer $cluster_root_buffer clkbuf_cluster_root $port_net clknet_cluster_root] root_buffer root_net
place_buffer $root_buffer [expr {$die_w / 2}] [expr {$die_h / 2}]
set branch_nets [dict create]
foreach cluster $clusters {
  lassign $cluster inst old
  lassign [scan_centre [[$inst findITerm $cluster_clock_pin] getBBox]] px py
  set side [expr {$px < $die_w / 2 ? "west" : "east"}]
  if {![dict exists $branch_nets $side]} {
    lassign [new_buffer $cluster_root_buffer clkbuf_cluster_$side $root_net clknet_cluster_$side] branch branch_net
    place_buffer $branch $px [expr {$die_h / 2}]
    dict set branch_nets $side $branch_net
    puts [format "cts: cluster branch %s at (%.1f, %.1f)" $side $px [expr {$die_h / 2}]]
  }
}
if {[dict size $branch_nets] != 2} {
  error "cts: expected a west and an east cluster column, found [dict keys $branch_nets]"
}
foreach cluster $clusters {
  lassign $cluster inst old
  set label [label_of [$inst getName]]
  set iterm [$inst findITerm $cluster_clock_pin]
  lassign [scan_centre [$iterm getBBox]] px py
  set side [expr {$px < $die_w / 2 ? "west" : "east"}]
  lassign [new_buffer $cluster_leaf_buffer clkbuf_cluster_$label [dict get $branch_nets $side] clknet_cluster_$label] buffer net
  $iterm connect $net
  lassign [scan_centre [$iterm getBBox]] px py
  set box [$inst getBBox]
  set y [expr {$py > [um [$box yMin]] + 1.0 ? [um [$box yMax]] + 1.0 : [um [$box yMin]] - 1.0 - [um [[$buffer getMaster] getHeight]]}]
  place_buffer $buffer $px $y
  puts [format "cts: %s/%s on %s at (%.1f, %.1f)" [$inst getName] $cluster_clock_pin [$net getName] $px $y]
}
global_connect
detailed_placement

# The cluster view's mean insertion delay at this corner, midway between its shortest and
# longest clock tree path to a rising edge
proc view_insertion {lib_file} {
  set text [read [set stream [open $lib_file]]]
  close $stream
  set found {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "cts: no ${side}_clock_tree_path in $lib_file"
    }
    dict set found $side $value
  }
  return [expr {([dict get $found min] + [dict get $found max]) / 2}]
}
set cluster_insertion [view_insertion $::env(CLUSTER_LIB)]

# Mean rising arrival at the clusters' pins, in ps
proc cluster_pin_arrival {} {
  set times {}
  foreach inst [instances_of join_cluster] {
    set pin [get_pins $inst/$::cluster_clock_pin]
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      dict for {corner seconds} $corners {
        lappend times [sta::time_sta_ui $seconds]
      }
    }
  }
  if {[llength $times] != 4} {
    error "cts: expected an arrival at each of 4 cluster pins, found [llength $times]"
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / 4.0}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Clusters' registers against the top's registers and the planned offset, in ps: positive when
# the clusters are early
proc balance {} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set top [mean_clock_arrival clk_join]
  lassign [cluster_pin_arrival] pin pin_min pin_max
  set clusters [expr {$pin + $::cluster_insertion}]
  return [list [expr {$top + $::cluster_register_offset - $clusters}] $top $pin $pin_min $pin_max $clusters]
}

# The net on the port that feeds the register tree's root
proc register_root_loads {} {
  set loads {}
  foreach iterm [$::port_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getName] ne $::cluster_head} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $loads
}

# Delay whichever side is early with buffers in front of its root, one at a time
set cluster_head clkbuf_cluster_root
lassign [balance] difference top pin pin_min pin_max clusters
puts [format "cts: top registers %.1f ps, cluster pins %.1f ps (%.1f to %.1f), cluster registers %.1f ps, off the planned %.1f ps by %.1f ps" \
  $top $pin $pin_min $pin_max $clusters $cluster_register_offset $difference]
set added 0
while {abs($difference) > $balance_tolerance && $added < $balance_max_buffers} {
  incr added
  if {$difference < 0} {
    set loads [register_root_loads]
    set side register
  } else {
    set loads [list $cluster_head/A]
    set side cluster
  }
  set name clkbuf_balance_${side}_$added
  set heads [lmap iterm [$port_net getITerms] {[$iterm getInst] getName}]
  insert_buffer -buffer_cell $balance_buffer -net [$port_net getName] -load_pins $loads \
    -buffer_name $name -net_name clknet_balance_${side}_$added
  set new [[lindex [lmap iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] ni $heads} {set iterm} else continue
  }] 0] getInst]
  [[$new findITerm Y] getNet] setSigType CLOCK
  set head $cluster_head
  if {$side eq "cluster"} {
    set cluster_head [$new getName]
  }
  set heads [lmap iterm [$port_net getITerms] {[$iterm getInst] getName}]
  detailed_placement
  set before $difference
  lassign [balance] difference top pin pin_min pin_max clusters
  puts [format "cts: %s delayed by %s, difference %.1f ps" $side $name $difference]

  # Take back a buffer that overshoots further than the balance before it
  # One buffer moves a side by 30 to 60 ps, more than twice the tolerance, and the loop would
  # go on adding buffers to either side in turn up to its limit.
  if {($before < 0) != ($difference < 0) && abs($difference) > abs($before)} {
    bypass_buffer $new
    set cluster_head $head
    incr added -1
    lassign [balance] difference top pin pin_min pin_max clusters
    puts [format "cts: the last buffer overshoots, %s taken back, difference %.1f ps" $name $difference]
    break
  }
}
if {abs($difference) > $balance_tolerance} {
  puts [format "cts: WARNING clusters and top registers still %.1f ps apart after %d buffers" $difference $added]
}

# Remove the buffers that drove only a pin that moved to a new net
proc remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} return
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    puts "cts: [$driver getName] drove nothing once its pin moved"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Give scan_enable a branch of its own to the clusters
set enable_net [[$block findBTerm $enable_port] getNet]
lassign [scan_centre [[$block findBTerm $enable_port] getBBox]] px py
lassign [new_buffer $enable_root_buffer enablebuf_cluster_root $enable_net enable_cluster_root] root_buffer root_net
$root_net setSigType SIGNAL
place_buffer $root_buffer {*}[spine_point $px $py]
foreach inst [instances_of join_cluster] {
  set iterm [[$block findInst $inst] findITerm $enable_port]
  set old [$iterm getNet]
  $iterm disconnect
  remove_dead_buffers $old
  set label [label_of $inst]
  lassign [new_buffer $enable_leaf_buffer enablebuf_cluster_$label $root_net enable_cluster_$label] buffer net
  $net setSigType SIGNAL
  $iterm connect $net
  lassign [scan_centre [$iterm getBBox]] x y
  set box [[$block findInst $inst] getBBox]
  set y [expr {$y > [um [$box yMin]] + 1.0 ? [um [$box yMax]] + 1.0 : [um [$box yMin]] - 1.0 - [um [[$buffer getMaster] getHeight]]}]
  place_buffer $buffer $x $y
  puts [format "cts: %s/%s on %s at (%.1f, %.1f)" $inst $enable_port [$net getName] $x $y]
}
detailed_placement

set file [open $build/reports/cts.balance.txt w]
foreach {key value} [list top_register_arrival_ps $top cluster_pin_arrival_ps $pin cluster_pin_min_ps $pin_min \
  cluster_pin_max_ps $pin_max cluster_insertion_ps $cluster_insertion cluster_register_arrival_ps $clusters \
  planned_offset_ps $cluster_register_offset difference_ps $difference balance_buffers $added] {
  puts $file "$key [format %.1f $value]"
}
close $file

check_placement -verbose
report_checks -path_delay max -format full_clock_expanded -group_path_count 2 -digits 1 \
  > $build/reports/cts.clock_paths.txt
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_timing_summary cts
report_cell_mix cts

save_stage cts
