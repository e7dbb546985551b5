# Merge-join top fill and decap

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common open.tcl]

read_db $build/global_route.odb

# Fill every gap in the rows, decap first, ahead of detailed routing
# Each threshold voltage has its own fill, so that every implant gap can be closed.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

save_stage fill
