# Merge-join top: the ECO's result timed at the slow corner alone, as sign-off times it
#
# The hold ECO (eco_hold.tcl) swaps flavours at the fast corner alone, where setup is not
# judged; this stage opens its database at the slow corner alone, reports it, and stops when
# setup is below zero or a pin is over its slew or capacitance limit. It writes no database.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] corner_alone.tcl]

open_corner_stage eco_hold slow
report_corner_alone eco_slow slow
check_corner_alone eco_slow setup
