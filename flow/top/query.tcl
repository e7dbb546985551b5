# Top database queries

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instance names of a master, sorted
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Width and height of a master in um
proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [um [$cell getWidth]] [um [$cell getHeight]]]
}

# The A and B window banks, each sorted by bank index
proc window_banks {} {
  set a_banks {}
  set b_banks {}
  foreach inst [instances_of fakeram_256x128] {
    if {[regexp $::bank_a_pattern $inst]} {
      lappend a_banks $inst
    } elseif {[regexp $::bank_b_pattern $inst]} {
      lappend b_banks $inst
    }
  }
  if {[llength $a_banks] != 4 || [llength $b_banks] != 4} {
    error "top: expected 4 A and 4 B banks, found [llength $a_banks] and [llength $b_banks]"
  }
  return [list $a_banks $b_banks]
}

# Die size in um
proc die_size {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [um [$die xMax]] [um [$die yMax]]]
}

# The cluster's timing view, once the cluster flow has written it
proc read_cluster_lib {} {
  if {[info exists ::env(CLUSTER_LIB)] && [file exists $::env(CLUSTER_LIB)]} {
    read_liberty $::env(CLUSTER_LIB)
  } else {
    puts "top: no cluster timing view, join_cluster is a black box"
  }
}

# Keep the pins on one edge off the power grid's straps on a pin layer. A pin under a strap can't
# leave the edge on its own layer and must jog sideways, and where its wire crosses a cluster the
# jog has no room. Each strap that comes within band um of the edge closes its span along the edge,
# widened by margin um on each side.
proc keep_pins_off_straps {layer edge band margin} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lassign [die_size] die_w die_h
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $tech_layer} continue
        set x0 [um [$wire xMin]]
        set y0 [um [$wire yMin]]
        set x1 [um [$wire xMax]]
        set y1 [um [$wire yMax]]
        switch $edge {
          bottom { set near [expr {$y0 < $band}]; set span [list $x0 $x1] }
          top    { set near [expr {$y1 > $die_h - $band}]; set span [list $x0 $x1] }
          left   { set near [expr {$x0 < $band}]; set span [list $y0 $y1] }
          right  { set near [expr {$x1 > $die_w - $band}]; set span [list $y0 $y1] }
          default { error "keep_pins_off_straps: unknown edge $edge" }
        }
        if {$near} {
          lappend spans $span
        }
      }
    }
  }
  set spans [lsort -unique $spans]
  foreach span $spans {
    lassign $span from to
    exclude_io_pin_region -region [format "%s:%.3f-%.3f" $edge [expr {max($from - $margin, 0.0)}] \
      [expr {$to + $margin}]]
  }
  puts [format "pins: %d %s straps closed to pins on the %s edge" [llength $spans] $layer $edge]
  return [llength $spans]
}

# Remove the rows beside the clusters, which leaves the channels between them without cells.
# A cell in a channel pulls the pin wires of its row sideways over the clusters, where only M7 is
# open, and the channels stay for the wires between the die edge and the spine.
proc remove_cluster_rows {} {
  set block [ord::get_db_block]
  set bands {}
  foreach name [instances_of join_cluster] {
    set box [[$block findInst $name] getBBox]
    lappend bands [list [$box yMin] [$box yMax]]
  }
  if {[llength $bands] != 4} {
    error "top: expected four clusters, found [llength $bands]"
  }
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach band $bands {
      if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} {
        odb::dbRow_destroy $row
        incr removed
        break
      }
    }
  }
  if {$removed == 0} {
    error "top: no rows beside the clusters"
  }
  puts "macros: removed $removed rows beside the clusters"
}

# The spine's south and north edges in um, between the cluster rows
proc spine_edges {} {
  set block [ord::get_db_block]
  lassign [die_size] die_w die_h
  set south 0.0
  set north $die_h
  foreach name [instances_of join_cluster] {
    set box [[$block findInst $name] getBBox]
    if {[um [$box yMin]] < $die_h / 2} {
      set south [expr {max($south, [um [$box yMax]])}]
    } else {
      set north [expr {min($north, [um [$box yMin]])}]
    }
  }
  return [list $south $north]
}

# Buffer each input port, but those in skip, whose net still has more than one cell after
# buffer_ports; return how many
proc buffer_split_inputs {skip buffer_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $skip || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -buffer_name ${name}_port_buffer -net_name ${name}_port_net -location [list $x $y]
    puts "place: port $name had [llength [$net getITerms]] cells on its net, buffered"
    incr count
  }
  return $count
}

# Move the buffer of each pin on the north and south edges into the spine's edge row straight
# inside the pin, and keep it there through placement; return the buffers. The pin's wire then crosses its cluster as one straight M7
# run, and the spread from the pins to their logic happens inside the spine, where all layers are
# open. buffer_ports and buffer_split_inputs have put one buffer on each port's net.
proc pin_buffers_to_spine {skip} {
  set block [ord::get_db_block]
  lassign [die_size] die_w die_h
  lassign [spine_edges] south north
  set row_h [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set moved {}
  set unused 0
  set direct 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $skip || [$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[um [$box yMin]] < 1.0} {
      set y [expr {$south + $::macro_halo}]
    } elseif {[um [$box yMax]] > $die_h - 1.0} {
      set y [expr {$north - $::macro_halo - $row_h}]
    } else {
      continue
    }
    set buffers {}
    foreach iterm [[$bterm getNet] getITerms] {
      lappend buffers [$iterm getInst]
    }
    # An input that the logic doesn't use has no buffer and no wire
    if {[llength $buffers] == 0 && [$bterm getIoType] eq "INPUT"} {
      incr unused
      continue
    }
    if {[llength $buffers] != 1} {
      error "top: port [$bterm getName] has [llength $buffers] cells on its net, expected its one buffer"
    }
    set buffer [lindex $buffers 0]
    # A scan port wired straight to a cluster's pin has no buffer
    if {[[$buffer getMaster] isBlock]} {
      incr direct
      continue
    }
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2 - [um [[$buffer getMaster] getWidth]] / 2}]
    $buffer setLocation [expr {int($x * [$block getDbUnitsPerMicron])}] [expr {int($y * [$block getDbUnitsPerMicron])}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    lappend moved $buffer
  }
  if {[llength $moved] == 0} {
    error "top: no pins on the north and south edges"
  }
  puts "place: [llength $moved] pin buffers moved into the spine's edge rows and kept, $unused unused inputs, $direct ports wired to a cluster"
  return $moved
}

# Stop unless each M6 obstruction column of the cluster abstract lies inside one gcell column at
# every cluster instance: the routing copy of the abstract (flow/top/cluster_route_lef.py) is cut
# for the floorplan's gcell size and cluster origins, and a column across a gcell boundary
# brings back the global router's halving of M7 over it. Returns the number of columns checked.
proc check_cluster_columns {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster join_cluster]
  set m6 [[ord::get_db_tech] findLayer M6]
  set tile [$block getGCellTileSize]
  set x0 [[$block getDieArea] xMin]
  if {$tile <= 0} {
    error "check_cluster_columns: no gcell size in the database"
  }
  set columns {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m6} {
      lappend columns [list [$box xMin] [$box xMax]]
    }
  }
  if {[llength $columns] < 2} {
    error "check_cluster_columns: the cluster abstract has [llength $columns] M6 obstruction columns; read the routing copy"
  }
  set bad {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    if {[$inst getOrient] ni {R0 MX}} {
      error "check_cluster_columns: [$inst getName] is [$inst getOrient]; the columns hold for R0 and MX"
    }
    set origin [lindex [$inst getOrigin] 0]
    foreach column $columns {
      lassign $column a b
      set first [expr {($origin + $a - $x0) / $tile}]
      set last [expr {($origin + $b - $x0) / $tile}]
      if {$first != $last} {
        lappend bad "[$inst getName]:[um [expr {$origin + $a}]]-[um [expr {$origin + $b}]]"
      }
    }
  }
  if {[llength $bad] > 0} {
    error "check_cluster_columns: [llength $bad] M6 columns cross a gcell boundary of [um $tile] um, first [lrange $bad 0 2]; regenerate the routing abstract for these origins"
  }
  puts "check_cluster_columns: [llength $columns] columns inside one gcell each at every cluster"
  return [llength $columns]
}
