# Merge-join top setup and hold repair after the tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_clocked_stage cts
# Legalize with the placement's padding (settings.tcl)
set_placement_padding -global -left $place_padding_sites -right $place_padding_sites
estimate_parasitics -placement
report_corners tree

# Repair slew and load with repeaters on the long wires, then setup at the slow corner and hold at both
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin_percent
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Legalize the new buffers
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corners repair
report_cell_mix repair
report_design_area

save_stage repair
