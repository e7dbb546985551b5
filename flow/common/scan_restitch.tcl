# Scan chains stitched again after the clock tree (a trial)
#
# The scan stage deals the flops to chains by location before the tree, so neighbouring flops on
# a chain often hang on different clock nets, and hold repair then buffers those links. This
# trial keeps each chain's flops, ports and length and reorders the flops within the chain:
# clock net by clock net, nearest net first, and nearest flop first within a net. It reads the
# tree stage's database from RESTITCH_FROM and writes the result as the tree stage of BUILD_DIR,
# so that the level's repair and global route stages can run on it there. RESTITCH_LEVEL names
# the level's folder of settings (top or cluster).

source [file join [file dirname [info script]] .. $::env(RESTITCH_LEVEL) settings.tcl]
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $::env(RESTITCH_FROM)/cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The output pin that drives a net, or nothing for a port's net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find each scan flop's source: the scan flop or the port behind its SI, through buffers
set previous [dict create]
set next [dict create]
set heads {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    error "scan_restitch: [$inst getName] has no scan input"
  }
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} {
      if {![llength [$net getBTerms]]} {
        error "scan_restitch: the scan input of [$inst getName] has no driver"
      }
      lappend heads $inst
      break
    }
    set source [$driver getInst]
    if {[is_scan_flop $source]} {
      if {[[$driver getMTerm] getName] ne "QN"} {
        error "scan_restitch: [$inst getName] is fed from [$source getName] by [[$driver getMTerm] getName]"
      }
      if {[dict exists $next [$source getName]]} {
        error "scan_restitch: [$source getName] feeds two scan inputs"
      }
      dict set previous [$inst getName] $source
      dict set next [$source getName] $inst
      break
    }
    if {![is_buffer $source]} {
      # A cluster's scan output or another cell: the chain starts here
      lappend heads $inst
      break
    }
    set net [[$source findITerm A] getNet]
  }
}

# Find the pin or port that the chain's last flop feeds towards its scan output: the path of
# buffer inputs to the port, then the first pin on it from which the buffers drive nothing else,
# so that moving that pin moves no functional load
proc port_path {net} {
  if {[llength [$net getBTerms]]} {
    return [list [lindex [$net getBTerms] 0]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_buffer $inst]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    set rest [port_path $out]
    if {[llength $rest]} {
      return [concat [list $iterm] $rest]
    }
  }
  return {}
}

proc single_load {net} {
  set loads [llength [lmap load [$net getITerms] { if {![$load isInputSignal]} continue; set load }]]
  return [expr {$loads + [llength [$net getBTerms]] == 1}]
}

proc tail_sink {net} {
  set path [port_path $net]
  if {![llength $path]} {
    return ""
  }
  set sink [lindex $path end]
  for {set i [expr {[llength $path] - 2}]} {$i >= 0} {incr i -1} {
    set out [[[[lindex $path $i] getInst] findITerm Y] getNet]
    if {![single_load $out]} break
    set sink [lindex $path $i]
  }
  return $sink
}

# Two scan flops are on one clock net when their clock pins share the net
proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc two_net_links {flops} {
  set count 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    if {[clock_net $a] ne [clock_net $b]} {
      incr count
    }
  }
  return $count
}

# Reorder and rewire each chain of the level's own flops
set before_links 0
set after_links 0
set chains 0
set pruned 0
foreach head $heads {
  set flops [list $head]
  while {[dict exists $next [[lindex $flops end] getName]]} {
    lappend flops [dict get $next [[lindex $flops end] getName]]
  }
  if {[llength $flops] < 2} continue
  set tail [lindex $flops end]
  set sink [tail_sink [[$tail findITerm QN] getNet]]
  if {$sink eq ""} {
    # A segment that ends in a block's scan input is left as it is
    continue
  }
  incr chains
  incr before_links [two_net_links $flops]

  # Order the flops: the clock net with the flop nearest the last one placed, then that net's
  # flops nearest first
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_net $flop] $flop
  }
  set at [location $head]
  set order {}
  while {[dict size $groups]} {
    set best ""
    set best_distance Inf
    dict for {net members} $groups {
      foreach flop $members {
        set d [distance $at [location $flop]]
        if {$d < $best_distance} {
          set best_distance $d
          set best $net
        }
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best
    while {[llength $members]} {
      set nearest 0
      set nearest_distance Inf
      for {set i 0} {$i < [llength $members]} {incr i} {
        set d [distance $at [location [lindex $members $i]]]
        if {$d < $nearest_distance} {
          set nearest_distance $d
          set nearest $i
        }
      }
      set flop [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order $flop
      set at [location $flop]
    }
  }
  # Keep a synchronizer's first stage off the end of the chain
  if {[string match $scan_never_last [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  incr after_links [two_net_links $order]

  # Rewire: the old head's scan input net to the new head, each QN to the next SI, the last QN
  # to the scan output's sink; branch buffers left driving nothing are removed
  set head_net [[$head findITerm SI] getNet]
  set old_nets {}
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  [[lindex $order 0] findITerm SI] connect $head_net
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    set qn [[$a findITerm QN] getNet]
    if {$qn eq "NULL"} {
      error "scan_restitch: [$a getName] has no QN net"
    }
    [$b findITerm SI] connect $qn
  }
  set last_qn [[[lindex $order end] findITerm QN] getNet]
  $sink disconnect
  $sink connect $last_qn
  foreach net [lsort -unique $old_nets] {
    if {$net eq $head_net} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [net_driver $net]
    if {!$loads && ![llength [$net getBTerms]] && $driver ne "" && [is_buffer [$driver getInst]]} {
      scan_prune $net
      incr pruned
    }
  }
}
if {!$chains} {
  error "scan_restitch: no chain of the level's own flops was found"
}
puts [format "scan_restitch: %d chains, links between two clock nets %d before, %d after; %d branch nets removed" \
        $chains $before_links $after_links $pruned]
write_db $build/cts.odb
puts "scan_restitch: wrote $build/cts.odb"
