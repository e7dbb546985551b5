# Flat timing across the hierarchy

source $env(FLAT_KIT)
set corner $env(FLAT_CORNER)
set mode $env(FLAT_MODE)
set out $env(FLAT_OUT)
set paths $env(FLAT_PATHS)
file mkdir $out
set results [open $out/results.txt w]

proc result {args} {
  puts $::results [join $args " "]
  flush $::results
}

proc progress {message} {
  puts "flat timing: $message"
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# Read the corner's libraries
# The memories have a typical view only, which serves every corner. The kit's clock gates put
# the condition ENA + SE on their falling CLK to GCLK arc, so with scan_enable held at 1 the
# timer turns off the unconditioned arc and the rising clock stops at every gate. The
# condition is dropped from a copy of each library that holds clock gates.
suppress_msg 1212
set kit_corner [dict get {slow WC typical TC fast BC} $corner]
file mkdir $out/liberty
foreach lib [concat $kit(${kit_corner}_NLDM_LIB_FILES) $kit(ADDITIONAL_LIBS)] {
  set file [open $lib rb]
  if {[string match *.gz $lib]} {
    zlib push gunzip $file
  }
  set text [read $file]
  close $file
  set gates [regexp -all {clock_gating_integrated_cell} $text]
  if {!$gates} {
    read_liberty $lib
    continue
  }
  set patched [regsub -all {(timing_type : combinational_fall;)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} \
                 $text {\1} text]
  if {$patched != $gates} {
    error "$lib: $gates clock gates, but $patched conditions on their GCLK fall arc"
  }
  set copy $out/liberty/[file rootname [file tail $lib]].lib
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
}
progress "read the $corner libraries"

# Link the top with the block as a module
# Warning 198 names each fill, decap and tap cell, which have no Liberty view. They are
# checked below instead.
suppress_msg 198
if {$env(FLAT_BLOCK_NETLIST) ne ""} {
  read_verilog $env(FLAT_BLOCK_NETLIST)
}
read_verilog $env(FLAT_NETLIST)
link_design $env(FLAT_DESIGN)
result design $env(FLAT_DESIGN) $mode $corner

# Find the block's instances, which must be modules
set instances {}
if {$env(FLAT_BLOCK) ne ""} {
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] ne $env(FLAT_BLOCK)} continue
    if {[$inst is_leaf]} {
      error "[get_full_name $inst] is linked to a library cell, not to the module $env(FLAT_BLOCK)"
    }
    lappend instances [get_full_name $inst]
  }
  if {![llength $instances]} {
    error "$env(FLAT_DESIGN) holds no instance of $env(FLAT_BLOCK)"
  }
}

# Count the leaf cells of each instance
# A black box is allowed only for a fill, decap or tap cell, which connects to nothing.
set black_boxes 0
set cells {}
foreach inst [sta::network_leaf_instances] {
  set scope [lindex [split [get_full_name $inst] /] 0]
  if {$scope in $instances} {
    dict incr cells $scope
  }
  if {[$inst liberty_cell] ne "NULL"} continue
  incr black_boxes
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin net] ne "NULL"} {
      error "[get_full_name $inst] ([get_full_name [$inst cell]]) has no Liberty view and is connected at [get_full_name $pin]"
    }
  }
  $pins finish
}
result black_boxes $black_boxes
foreach inst $instances {
  if {![dict exists $cells $inst]} {
    error "$inst holds no cell, so $env(FLAT_BLOCK) was linked to an empty module"
  }
  result instance $inst $env(FLAT_BLOCK) [dict get $cells $inst]
}
progress "linked [sta::network_leaf_instance_count] leaf cells ($black_boxes unconnected black boxes)\
  and [llength $instances] block instances"

# Read the top's parasitics, then the block's into each instance
# The top's file goes first, because a net read at the top replaces what a block's file has
# already added to it at the block's ports.
if {$env(FLAT_SPEF) ne ""} {
  if {![read_spef $env(FLAT_SPEF)]} {
    error "$env(FLAT_SPEF) could not be parsed"
  }
  result spef top $env(FLAT_SPEF)
}
set read_paths {}
foreach path $env(FLAT_INSTANCES) {
  if {$path ni $instances} {
    error "SPEF path $path is not an instance of $env(FLAT_BLOCK) (instances: $instances)"
  }
  if {$path in $read_paths} {
    error "SPEF path $path is given twice"
  }
  if {![read_spef -path $path $env(FLAT_BLOCK_SPEF)]} {
    error "$env(FLAT_BLOCK_SPEF) could not be parsed for $path"
  }
  lappend read_paths $path
  result spef $path $env(FLAT_BLOCK_SPEF)
}
progress "read the parasitics of the top and of [llength $read_paths] instances"

# Read the mode's constraints on the built tree, with the port budgets counted from the top's
# own registers
# The constraints count each port budget from the register nearest the mean clock arrival
# (at_mean_arrival). The top's sign-off reads each block as a macro by its Liberty view, so there
# the mean counts the top's registers alone. In this session the blocks are netlists, and the same
# call would count their registers too; the clusters' are clocked about 80 ps after the top's by
# design, which moved the reference 80 ps later at SS, and every input's launch with it. So the
# constraints are read from a run-time copy in which each at_mean_arrival is top_mean_arrival:
# the rising-edge register nearest the mean clock arrival of the registers outside the block
# instances, at this session's one corner, as the sign-off picks it at its one corner a session.
# The mean of every register is reported beside it.
proc register_latency {pin clock edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9} {
    error "[get_full_name $pin] has no $edge arrival of [get_full_name $clock]"
  }
  return [expr {($early + $late) / 2 - [sta::time_sta_ui [$clock time $edge]]}]
}

proc top_mean_arrival {clock_name} {
  set clock [get_clocks $clock_name]
  if {![llength $clock]} {
    error "top_mean_arrival: no clock $clock_name"
  }
  set_propagated_clock [all_clocks]
  set falling [all_registers -fall_clock $clock -clock_pins]
  set top {}
  set all {}
  set candidates {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_full_name $c}] $clock_name] < 0} continue
    set edge [expr {$pin in $falling ? "fall" : "rise"}]
    set latency [register_latency $pin $clock $edge]
    lappend all $latency
    if {[lindex [split [get_full_name $pin] /] 0] in $::instances} continue
    lappend top $latency
    if {$edge eq "rise"} {
      lappend candidates [list $latency [get_full_name $pin] $pin]
    }
  }
  if {![llength $candidates]} {
    error "top_mean_arrival: no rising-edge register of $clock_name outside the blocks"
  }
  set mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  set mean_all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set ranked [lmap candidate $candidates {
    list [expr {abs([lindex $candidate 0] - $mean)}] {*}[lrange $candidate 1 2]
  }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin
  result reference $clock_name $name [llength $top] [format %.1f $mean] [llength $all] [format %.1f $mean_all]
  return [list -clock $clock_name -reference_pin $pin]
}

set file [open $env(FLAT_SDC)]
set text [read $file]
close $file
set calls [regsub -all {\[at_mean_arrival } $text {[top_mean_arrival } text]
if {!$calls} {
  error "$env(FLAT_SDC) calls no at_mean_arrival, so its port budgets have no reference here"
}
set sdc_copy $out/constraints.sdc
set file [open $sdc_copy w]
puts -nonewline $file $text
close $file
set clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
result sdc $env(FLAT_SDC)

# Derate the lane memories as the cluster's own constraints do
# The top's constraints derate only the memories that it holds itself, and the lane memories'
# Liberty has only a typical view too.
set lane_memories [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $lane_memories] && $env(FLAT_DESIGN) ne "join_cluster"} {
  set_timing_derate -early -cell_delay 0.90 $lane_memories
  set_timing_derate -late -cell_delay 1.10 $lane_memories
  set_timing_derate -late -cell_check 1.10 $lane_memories
  progress "derated the lane memories by 10%"
}
progress "read $env(FLAT_SDC)"

# Count unannotated drivers at each level
# A driver without a net (the tree's dummy loads) has nothing to annotate and is counted apart.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set counts {}
foreach scope [concat top $instances] {
  dict set counts $scope {unannotated 0 partial 0 floating 0}
}
set section ""
set file [open $out/annotation.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    set scope [lindex [split $name /] 0]
    if {$scope ni $instances} {
      set scope top
    }
    set kind $section
    set pin [sta::find_pin $name]
    if {$section eq "unannotated" && $pin ne "NULL" && [$pin net] eq "NULL"} {
      set kind floating
    }
    dict with counts $scope {
      incr $kind
    }
  } elseif {![regexp {^  \S} $line]} {
    error "annotation.rpt: unexpected line '$line'"
  }
}
close $file
dict for {scope count} $counts {
  result annotation $scope {*}$count
}
progress "counted the unannotated drivers"

# Report setup and hold slack
foreach {check side} {setup max hold min} {
  result slack $check [ps [sta::worst_slack_cmd $side]] [ps [sta::total_negative_slack_cmd $side]]
  foreach end [lrange [find_timing_paths -path_delay $side -group_path_count $paths \
                         -endpoint_path_count 1 -sort_by_slack] 0 [expr {$paths - 1}]] {
    result path $check [format %.1f [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  }
}
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out/checks.rpt
report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $out/checks.rpt
progress "worst setup slack [ps [sta::worst_slack_cmd max]] ps, hold [ps [sta::worst_slack_cmd min]] ps"

# Report the worst paths into and out of the blocks, for each interface
# An interface is the ports that share the prefix before the first underscore (dist, coll, scan).
file delete $out/boundary.rpt
foreach direction {input output} {
  set interfaces {}
  foreach inst $instances {
    foreach pin [get_pins $inst/*] {
      if {[get_property $pin direction] eq $direction} {
        dict lappend interfaces [lindex [split [$pin port_name] _] 0] $pin
      }
    }
  }
  if {![dict size $interfaces]} continue
  set crossing 0
  dict for {interface pins} $interfaces {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 \
                  -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} continue
      set end [lindex $ends 0]
      result boundary $direction $interface $check [format %.1f [get_property $end slack]] [ps [$end clk_skew]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
      incr crossing
    }
  }
  if {!$crossing} {
    error "no path crosses the blocks' ${direction}s"
  }
  set pins [concat {*}[dict values $interfaces]]
  foreach side {max min} {
    report_checks -through $pins -path_delay $side -group_path_count $paths -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $out/boundary.rpt
  }
  progress "reported the paths through the blocks' ${direction}s"
}

# Report the clock arrival at the registers of each level
set falling [all_registers -fall_clock [all_clocks] -clock_pins]
set arrivals {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set scope [lindex [split $name /] 0]
  if {$scope ni $instances} {
    set scope top
  }
  set edge [expr {$pin in $falling ? "fall" : "rise"}]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    incr unclocked
  }
  foreach clock $clocks {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9} {
      error "$name has no $edge arrival of [get_full_name $clock]"
    }
    set edge_time [sta::time_sta_ui [$clock time $edge]]
    dict lappend arrivals [get_full_name $clock] [list $scope [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
  }
}
if {![dict size $arrivals]} {
  error "no register is clocked"
}
result unclocked $unclocked
dict for {clock registers} $arrivals {
  set scopes {}
  foreach register $registers {
    lassign $register scope early late
    dict lappend scopes $scope $early $late
  }
  dict for {scope times} $scopes {
    set earliest [tcl::mathfunc::min {*}[lmap {early late} $times { set early }]]
    set latest [tcl::mathfunc::max {*}[lmap {early late} $times { set late }]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    result latency $clock $scope [expr {[llength $times] / 2}] [format %.1f $earliest] \
      [format %.1f $mean] [format %.1f $latest]
  }
}
report_clock_latency -digits 1 > $out/skew.rpt
report_clock_skew -setup -digits 1 >> $out/skew.rpt
report_clock_skew -hold -digits 1 >> $out/skew.rpt
progress "measured the clock arrival at [llength [all_registers -edge_triggered]] registers"

# List unconstrained endpoints
# The timer counts an endpoint that only an asynchronous input reaches as unconstrained,
# although set_max_delay bounds it and the hold check is false by design. Such an endpoint
# is listed apart as bounded.
set unconstrained {}
set bounded {}
foreach entry [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $entry 1 end] {
    set pin [sta::find_pin $name]
    set ends [expr {$pin eq "NULL" ? {} : [find_timing_paths -to $pin -path_delay max]}]
    if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
      lappend bounded $name
    } else {
      lappend unconstrained $name
    }
  }
}
set file [open $out/unconstrained.rpt w]
foreach name $unconstrained {
  puts $file "unconstrained $name"
}
foreach name $bounded {
  puts $file "bounded $name"
}
close $file
result unconstrained [llength $unconstrained]
result bounded [llength $bounded]

result end
close $results
progress "done, [llength $unconstrained] unconstrained and [llength $bounded] bounded endpoints"
