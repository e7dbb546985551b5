# Join cluster hold ECO on the routed database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common eco_route.tcl]

# Time the routed cluster on its own extraction
open_clocked_stage route
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
report_corners eco_before

# A routed cluster that meets the hold margin at both corners stands as routed
# A second detailed route over its own kept wires has stopped on lane flops' pins without an
# access point (DRT-1231) with no cell changed, so it is not started.
set worst_hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]],
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]])}]
if {$worst_hold >= $hold_margin} {
  puts [format "eco: hold %.1f ps meets the %g ps margin, so the routed database stands" $worst_hold $hold_margin]
  check_antennas -report_file $build/reports/eco.antenna.txt
  save_stage eco
  exit
}

# Remember the cells that are there now, so that only new and resized cells move
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair hold with the margin that the top needs
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Legalize the new buffers around the fixed cells
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {![[$inst getMaster] isBlock]} {
    lappend changed $inst
  }
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] new or resized cells"

# Unroute every net on a changed cell and route them again
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion.eco.rpt

set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# A stop on a pin without access point (DRT-1231) unroutes its net and routes again
eco_detailed_route $build/logs/eco.log 4 \
  -droute_end_iter $detail_route_iterations \
  -output_drc $build/reports/eco.drc.rpt \
  -verbose 1
check_antennas -report_file $build/reports/eco.antenna.txt
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

save_stage eco
