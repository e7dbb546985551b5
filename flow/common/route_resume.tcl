# Detailed route resumed from a saved, partly routed database, one router pass at a time
# Not in the build: the top's route stage of e21863f sources it, and it runs at that commit
# (runs/top_route_parts.rst); the top's route stage is now one run of the router.
#
# On a database whose nets already have wires, detailed_route runs its first three passes in
# incremental mode: each pass routes only the nets without wires, but it builds and checks every
# routing tile, at nearly the cost of a full pass. route_resume runs the router in single steps
# instead: one incremental pass (routes any net without wires and finds the violations), then the
# router's own repair passes (its strategy table, passes 3 on) until no violation is left or the
# last pass is done. The router's automatic growth of the tile size on congested passes is not
# available in single steps; every pass here uses the table's tile size.
#
# In that incremental pass, a net that has wires and a pin across a tile's edge can stop the
# router with DRT-1231 (pin without access point) when the pin's access points lie in the
# neighbouring tile: on the cluster, three such pins stopped three trials, each on a flop's D pin
# across a tile edge. route_resume_clear_edge_nets, called before the router is set up, removes
# the wires of every such net, so that the incremental pass routes it again from its guides, as
# in a first pass.
#
# Call after `detailed_route -single_step_dr ...` (pin access, track assignment, set-up); the
# proc ends the router (drt::step_end), which writes the routing to the database, and returns
# the number of violations left.

# The router's repair passes 3 to 24 (size, offset, maze iterations, DRC cost, marker cost,
# fixed-shape cost, marker decay, rip-up mode 0 DRC / 1 all / 2 near DRC / 3 incremental,
# follow guides), with its route-shape cost 8 and marker cost 32
set route_resume_passes {
  {3  7  0 8  8 32 16 0.95 0 0}
  {4  7 -1 8  8 32 16 0.95 0 0}
  {5  7 -2 8  8 32 16 0.95 0 0}
  {6  7 -3 8  8 32 16 0.95 0 0}
  {7  7 -4 8  8 32 16 0.95 0 0}
  {8  7 -5 8  8 32 16 0.95 0 0}
  {9  7 -6 8  8 32 16 0.95 0 0}
  {10 7  0 8 16 32 24 0.95 0 0}
  {11 7 -1 8 16 32 24 0.95 0 0}
  {12 7 -2 8 16 32 24 0.95 0 0}
  {13 7 -3 8 16 32 24 0.95 0 0}
  {14 7 -4 8 16 32 24 0.95 0 0}
  {15 7 -5 8 16 32 32 0.95 0 0}
  {16 7 -6 8 16 32 32 0.95 0 0}
  {17 7 -3 8  8 32 32 0.95 1 0}
  {18 7  0 8 32 32 32 0.95 0 0}
  {19 7 -1 8 32 32 32 0.95 0 0}
  {20 7 -2 8 32 32 80 0.95 0 0}
  {21 7 -3 8 32 32 80 0.95 0 0}
  {22 7 -4 8 32 32 80 0.95 0 0}
  {23 7 -5 8  8 32 80 0.95 2 0}
  {24 7 -6 8 32 32 80 0.95 0 0}
}

# Remove the wires of the signal nets with an instance pin across an edge of the incremental
# pass's tiles (7 by 7 global-route cells from the first cell); returns the number of nets
proc route_resume_clear_edge_nets {{axes {x y}}} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set edges {}
  foreach axis {x y} lines [list [$grid getGridX] [$grid getGridY]] {
    set list {}
    for {set i 0} {$i < [llength $lines]} {incr i 7} {
      lappend list [lindex $lines $i]
    }
    dict set edges $axis $list
  }
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set across 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      foreach x [expr {"x" in $axes ? [dict get $edges x] : {}}] {
        if {$x >= [$box xMin] && $x <= [$box xMax]} {
          set across 1
          break
        }
      }
      foreach y [expr {"y" in $axes ? [dict get $edges y] : {}}] {
        if {$across || ($y >= [$box yMin] && $y <= [$box yMax])} {
          set across 1
          break
        }
      }
      if {$across} {
        break
      }
    }
    if {$across} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "route_resume: wires removed from $cleared nets with a pin across a tile edge"
  return $cleared
}

# last_pass: the router's pass number to stop after (as -droute_end_iter); skip_full: the
# passes in rip-up mode "all" are left out (each is a full reroute of every tile)
proc route_resume {last_pass skip_full {offset 0} {skip_first 0}} {
  global route_resume_passes
  set start [clock seconds]
  # A repair step on the empty violation list returns at once, yet the router counts it as its
  # first pass; the incremental pass then runs as a later pass, which sets up the nets with
  # wires as the repair passes do
  if {$skip_first} {
    drt::step_dr 7 0 8 8 32 16 0.95 0 0
  }
  # Pass 0's settings in incremental mode: routes nets without wires, checks every tile
  drt::step_dr 7 $offset 3 8 0 8 0.95 3 1
  set left [detailed_route_num_drvs]
  puts "route_resume: incremental pass: $left violations, [expr {[clock seconds] - $start}] s"
  foreach pass $route_resume_passes {
    lassign $pass number size offset maze drc marker fixed decay mode guide
    if {$left == 0 || $number > $last_pass} {
      break
    }
    if {$skip_full && $mode == 1} {
      puts "route_resume: pass $number left out (full reroute)"
      continue
    }
    drt::step_dr $size $offset $maze $drc $marker $fixed $decay $mode $guide
    set left [detailed_route_num_drvs]
    puts "route_resume: pass $number: $left violations, [expr {[clock seconds] - $start}] s"
  }
  drt::step_end
  return $left
}
