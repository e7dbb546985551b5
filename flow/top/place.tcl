# Merge-join top placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] query.tcl]

read_cluster_lib
open_stage scan

# Pad every cell in the global and detailed placements (settings.tcl)
set_placement_padding -global -left $place_padding_sites -right $place_padding_sites
set place_pads [list -pad_left $place_padding_sites -pad_right $place_padding_sites]

# Spread the cells, and put the pins next to them within their regions, off the M7 straps over the
# cluster rows
global_placement -skip_io -density $place_density {*}$place_pads
source [file join [file dirname [info script]] pin_regions.tcl]
keep_pins_off_straps M7 bottom $spine_south $pin_strap_margin
keep_pins_off_straps M7 top [expr {$die_h - $spine_north}] $pin_strap_margin
# Keep the fabric bus's M4 and M6 pins off the core grid's M6 straps, which reach the west and east
# edges: a pin on a strap's track is a short, and one beside it misses the wide strap's spacing
keep_pins_off_straps M6 left $edge_strap_band $pin_m6_strap_margin
keep_pins_off_straps M6 right $edge_strap_band $pin_m6_strap_margin
# Keep the placed pins off the fixed clk_join and scan_enable pins at the middle of the south and
# north edges
foreach edge_side {bottom top} {
  exclude_io_pin_region -region [format "%s:%.3f-%.3f" $edge_side \
    [expr {$die_w / 2 - $fixed_pin_margin}] [expr {$die_w / 2 + $fixed_pin_margin}]]
}
place_pins -hor_layers {M4 M6} -ver_layers M7 -min_distance $pin_spacing_tracks -min_distance_in_tracks

# Place again for timing, which pulls the window's bank logic out to the banks at the spine's ends
set timing_net_weight_max 5
global_placement -timing_driven -routability_driven -density $place_density {*}$place_pads \
  -timing_driven_net_weight_max $timing_net_weight_max
report_timing_summary global_place

# Buffer every port, and put the buffers of the north and south pins straight inside them
buffer_ports -inputs -outputs -buffer_cell $pin_buffer
# buffer_ports leaves an input whose net the timing-driven placement's fanout repair has already
# split (scan_enable, with 13,601 scan pins, can come out of it with more than one tree root), so
# give each such input its one buffer here, at its pin
buffer_split_inputs {clk_join clk_fabric} $pin_buffer
set pin_buffers [pin_buffers_to_spine {clk_join clk_fabric}]
detailed_placement

# Buffer the long spine wires and repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
report_timing_summary repair_design

# Legalize, then repair setup with ideal clocks, sizing and swapping to faster flavours
set setup_margin 0
set repair_passes 10
set repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes -repair_tns $repair_tns
detailed_placement
optimize_mirroring
check_placement -verbose
report_cell_mix place
report_timing_summary place

# Free the pin buffers for sizing after placement, and for the repeaters that the later stages put
# on their inner nets
foreach buffer $pin_buffers {
  $buffer setDoNotTouch 0
}

# Give each tie cell's load a tie cell of its own beside it
# Synthesis ties the 110 constant m_tdata bits' output buffers to one TIELO, whose net crossed the
# south edge at 0.55 ns of slew. The repair skips loads that are marked do-not-touch, so it runs
# once the pin buffers are freed.
repair_tie_fanout [lindex $kit(TIEHI_CELL_AND_PORT) 0]/[lindex $kit(TIEHI_CELL_AND_PORT) 1]
repair_tie_fanout [lindex $kit(TIELO_CELL_AND_PORT) 0]/[lindex $kit(TIELO_CELL_AND_PORT) 1]
detailed_placement
check_placement -verbose
save_stage place

# Write the worst paths with their logic depth and the share of their data delay in wires
# Each input pin's delay in the path report is its net's wire delay.
set report_paths 10
set checks $build/reports/place.checks.txt
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $checks
set file [open $build/reports/place.paths.txt w]
puts $file "slack_ps depth wire_pct startpoint endpoint"
set count 0
set in_data 0
foreach line [split [read [set report [open $checks]]] \n] {
  if {[regexp {^Startpoint: (\S+)} $line -> startpoint]} {
    set in_data 1
    set depth 0
    set wire 0.0
    set start ""
  } elseif {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
  } elseif {$in_data && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+) \((\S+)\)} $line -> delay time name cell]} {
    if {$start eq ""} {
      set start [expr {$time - $delay}]
      set launch [expr {$cell ne "in"}]
    }
    if {$cell eq "out" || ($cell ne "in" && [get_property [get_pins $name] direction] eq "input")} {
      set wire [expr {$wire + $delay}]
    } elseif {$cell ne "in"} {
      incr depth
    }
    set end $time
  } elseif {$in_data && [regexp {data arrival time} $line]} {
    set in_data 0
  } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
    puts $file [format "%.1f %d %.0f %s %s" $slack [expr {$depth - $launch}] \
      [expr {100.0 * $wire / max($end - $start, 1.0)}] $startpoint $endpoint]
    if {[incr count] == $report_paths} break
  }
}
close $report
close $file
puts "place paths report: $build/reports/place.paths.txt"
