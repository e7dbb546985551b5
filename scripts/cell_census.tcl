# Placed cells of a level by origin

set odb $env(CENSUS_ODB)
set out $env(CENSUS_OUT)
if {![file exists $odb]} {
  error "cell_census: missing $odb"
}
read_db $odb
set block [ord::get_db_block]
puts "cell_census: read [$block getName] from $odb"

# Name the origin of a cell from the prefix that the tool which added it gives
# Synthesis names its cells with an underscore or by the RTL; every later stage adds a prefix.
set prefixes {
  hold      "hold buffer"
  clkbuf    "clock tree buffer"
  clkload   "clock tree dummy load"
  delaybuf  "clock tree delay buffer"
  delay     "clock tree delay buffer"
  cts       "clock tree buffer"
  place     "placement repair buffer"
  wire      "long-wire buffer"
  fanout    "fanout buffer"
  load_slew "slew buffer"
  max_length "long-wire buffer"
  max_cap   "capacitance buffer"
  rebuffer  "timing repair buffer"
  split     "timing repair buffer"
  input     "input port buffer"
  output    "output port buffer"
}
proc origin {name master} {
  foreach {prefix label} $::prefixes {
    if {[regexp "^${prefix}(\\d|_)" $name]} {
      return $label
    }
  }
  if {[regexp {^TIE} $master]} {
    return "tie cell"
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return "synthesis buffer"
  }
  if {[regexp {^INV} $master]} {
    return "synthesis inverter"
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
    return "register or clock gate"
  }
  return "logic cell"
}

# Count the placed cells as the targets check counts them, and what each hold buffer drives
set counts [dict create]
set sinks [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  incr total
  set name [$inst getName]
  set kind [origin $name [$master getName]]
  dict incr counts $kind
  if {$kind ne "hold buffer"} continue
  set sink "other cell inputs"
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [lmap load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set load
    }]
    if {[llength [[$iterm getNet] getBTerms]]} {
      set sink "an output port"
    } elseif {[llength $loads] == 1 && [regexp {^hold\d} [[[lindex $loads 0] getInst] getName]]} {
      set sink "another hold buffer"
    } elseif {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] ne "NULL" \
                && [[[lindex $loads 0] getMTerm] getName] eq "SI"} {
      set sink "a scan input (SI)"
    } elseif {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      set sink "a macro or block pin"
    }
  }
  dict incr sinks $sink
}
if {!$total} {
  error "cell_census: [$block getName] has no placed cell"
}

# Count the scan links between two scan flops by whether both hang on one clock net, and by the
# hold buffers between them
proc link_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set links [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} continue
  set buffers 0
  set driver [link_driver $net]
  while {$driver ne "" && [regexp {^hold\d} [[$driver getInst] getName]]} {
    incr buffers
    set driver [link_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    dict incr links [list "from a port, pin or other cell" [expr {min($buffers, 3)}]]
    continue
  }
  set clock [expr {[[$inst findITerm CLK] getNet] eq [[[$driver getInst] findITerm CLK] getNet] \
                     ? "one clock net" : "two clock nets"}]
  dict incr links [list $clock [expr {min($buffers, 3)}]]
}

# Write the census
set file [open $out w]
puts $file [format "%-32s %8s %7s" "origin" "cells" "share"]
set sum 0
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $file [format "%-32s %8d %6.1f%%" $kind $count [expr {100.0 * $count / $total}]]
  incr sum $count
}
puts $file [format "%-32s %8d" "placed cells" $total]
if {$sum != $total} {
  error "cell_census: the origins count $sum cells of $total"
}
puts $file ""
puts $file "hold buffers by what they drive"
foreach {sink count} [lsort -stride 2 -index 1 -integer -decreasing $sinks] {
  puts $file [format "%-32s %8d" $sink $count]
}
puts $file ""
puts $file "scan inputs by their link, and hold buffers on the link (3 for three or more)"
puts $file [format "%-32s %8s %8s %8s %8s" "link" "0" "1" "2" "3"]
foreach kind {"one clock net" "two clock nets" "from a port, pin or other cell"} {
  set row [format "%-32s" $kind]
  foreach buffers {0 1 2 3} {
    set count 0
    if {[dict exists $links [list $kind $buffers]]} {
      set count [dict get $links [list $kind $buffers]]
    }
    append row [format " %8d" $count]
  }
  puts $file $row
}
close $file
puts "cell_census: [$block getName] has $total placed cells, written by origin to $out"
