# Join cluster abstract views

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]

set view $::env(VIEW)
set views $build/views
file mkdir $views

# Write the LEF, with every layer that the cluster uses blocked
# A supply pin of the abstract is one shape for each M6 strap of the cluster's grid, and the top's
# static drop analysis draws a block's whole current through the middle of each pin shape, as if
# the cells under a 161 um strap hung at its centre. The cells draw their current all along the
# straps, so the abstract gives each strap as overlapping pieces of about 11 um, over the same
# metal, and the analysis spreads the current over the pieces' middles.
set supply_pin_pieces 15
set supply_pin_overlap 0.048
proc split_supply_pins {block layer_name pieces overlap} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int(round($overlap * $dbu / 2))}]
  set made 0
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "views: no $name pin to split"
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] ne $layer_name} continue
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        # Split along the strap's length
        set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
        set lo [expr {$horizontal ? $x0 : $y0}]
        set hi [expr {$horizontal ? $x1 : $y1}]
        set step [expr {double($hi - $lo) / $pieces}]
        odb::dbBox_destroy $box
        for {set k 0} {$k < $pieces} {incr k} {
          set a [expr {max($lo, int(round($lo + $k * $step)) - $reach)}]
          set b [expr {min($hi, int(round($lo + ($k + 1) * $step)) + $reach)}]
          if {$horizontal} {
            odb::dbBox_create $bpin $layer $a $y0 $b $y1
          } else {
            odb::dbBox_create $bpin $layer $x0 $a $x1 $b
          }
          incr made
        }
      }
    }
  }
  if {$made == 0} {
    error "views: no $layer_name supply pin shape to split"
  }
  return $made
}

if {$view eq "lef"} {
  read_db $build/$::env(VIEW_STAGE).odb
  set made [split_supply_pins [ord::get_db_block] $supply_pin_layer $supply_pin_pieces $supply_pin_overlap]
  puts "views: supply pins written as $made shapes on $supply_pin_layer"
  write_abstract_lef -bloat_occupied_layers $views/join_cluster.lef
  puts "views: wrote $views/join_cluster.lef"
  exit
}

# Drop the input drivers from the functional constraints
# write_timing_model would count a driving cell into every arc of the model.
set source [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set sdc $views/join_cluster.$view.sdc
set file [open $sdc w]
puts $file [join $lines \n]
close $file

# Write the Liberty model of one corner
# After the tree the port budgets count from the built tree, and a routed stage is timed on
# its own extraction.
set stage $::env(VIEW_STAGE)
read_kit_libs $corner
read_db $build/$stage.odb
source $kit(SET_RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[file exists $build/cts.odb] && $stage in {cts repair global_route fill route final}} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name join_cluster_$view -cell_name join_cluster $views/join_cluster_$view.lib
puts "views: wrote $views/join_cluster_$view.lib at corner $corner from $stage"
