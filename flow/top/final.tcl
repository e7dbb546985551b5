# Merge-join top final database and timing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] corners.tcl]

# The hold ECO's database, the setup ECO's or the routed one, as make's TOP_FINAL_FROM gives
if {$::env(FINAL_FROM) ni {eco_hold eco route}} {
  error "final: FINAL_FROM must be eco_hold, eco or route, not $::env(FINAL_FROM)"
}
open_clocked_stage $::env(FINAL_FROM)

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $build/final.odb
puts "final: wrote $build/final.odb"
write_def $build/final.def
write_verilog $build/final.v
puts "final: wrote $build/final.def and $build/final.v"

# Extract once and time both corners on it, since the kit has one set of rules
extract_parasitics -ext_model_file $kit(RCX_RULES)
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
report_corners final
report_cell_mix final
report_design_area
