# A level in a harness, as its Liberty view or as its netlist

source $env(HARNESS_KIT)
set side $env(HARNESS_SIDE)
set corner $env(HARNESS_CORNER)
set out $env(HARNESS_OUT)
if {$side ni {view netlist}} {
  error "view_harness: side $side is neither view nor netlist"
}

# Read the corner's libraries; the memories have a typical view only, which serves every corner
set kit_corner [dict get {slow WC typical TC fast BC} $corner]
foreach lib [concat $kit(${kit_corner}_NLDM_LIB_FILES) $kit(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
puts "view_harness: read the $corner libraries"

# Link the harness around the view, or around the netlists with their parasitics
if {$side eq "view"} {
  read_liberty $env(HARNESS_VIEW)
  read_verilog $env(HARNESS_VERILOG)
  link_design harness
  if {[get_property [get_cells u_engine] ref_name] ne $env(HARNESS_DESIGN)} {
    error "view_harness: u_engine is not linked to the view of $env(HARNESS_DESIGN)"
  }
  if {![llength [get_lib_cells -quiet */$env(HARNESS_DESIGN)]]} {
    error "view_harness: $env(HARNESS_VIEW) holds no cell $env(HARNESS_DESIGN)"
  }
} else {
  if {$env(HARNESS_BLOCK_NETLIST) ne ""} {
    read_verilog $env(HARNESS_BLOCK_NETLIST)
  }
  read_verilog $env(HARNESS_NETLIST)
  read_verilog $env(HARNESS_VERILOG)
  link_design harness
  if {![read_spef -path u_engine $env(HARNESS_SPEF)]} {
    error "view_harness: $env(HARNESS_SPEF) could not be parsed"
  }
  foreach instance $env(HARNESS_INSTANCES) {
    if {![read_spef -path u_engine/$instance $env(HARNESS_BLOCK_SPEF)]} {
      error "view_harness: $env(HARNESS_BLOCK_SPEF) could not be parsed for $instance"
    }
  }
  report_parasitic_annotation > $out.annotation.rpt
  # Derate the lane memories inside the clusters as the cluster's own constraints do
  set lane_memories [get_lib_cells -quiet */fakeregfile_128x64]
  if {[llength $env(HARNESS_INSTANCES)] && [llength $lane_memories]} {
    set_timing_derate -early -cell_delay 0.90 $lane_memories
    set_timing_derate -late -cell_delay 1.10 $lane_memories
    set_timing_derate -late -cell_check 1.10 $lane_memories
  }
}
puts "view_harness: linked the $side of $env(HARNESS_DESIGN)"

# Read the level's constraints with each port budget counted from its clock's edge at the port
# Outside the engine no register gives a reference, so both sides take the ideal edge.
proc harness_reference {clock} {
  return [list -clock $clock]
}
set file [open $env(HARNESS_SDC)]
set text [read $file]
close $file
set calls [regsub -all {\[at_mean_arrival } $text {[harness_reference } text]
if {!$calls} {
  error "view_harness: $env(HARNESS_SDC) calls no at_mean_arrival"
}
set file [open $out.sdc w]
puts -nonewline $file $text
close $file
read_sdc $out.sdc
set_propagated_clock [all_clocks]
puts "view_harness: read $env(HARNESS_SDC) with $calls references to the clock edge"

# Write each port's setup and hold slack in ps
# The clock ports are left out: their slack is the clock's own, not a port budget's
set data_inputs [all_inputs -no_clocks]
set file [open $out.txt w]
set count 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  if {$direction eq "input" && $port ni $data_inputs} continue
  set values {}
  foreach side_name {max min} {
    set slack [get_property $port slack_$side_name]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      set slack none
    } else {
      set slack [format %.2f $slack]
    }
    lappend values $slack
  }
  puts $file "[get_full_name $port] $direction [join $values { }]"
  incr count
}
close $file
puts "view_harness: wrote the slack of $count ports"
