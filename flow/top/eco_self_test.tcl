# Merge-join top: the ECO stages' own checks, each seen to stop on a bad input
#
# ECO_SELF_TEST_CASE=hold, setup or slew. The hold ECO's database is opened at the case's corner
# alone (fast for hold, slow for the others), and the corner's check (check_corner_alone) must
# pass on it as it is and stop once the input is made bad: 100 ps of hold or setup uncertainty,
# or a 10 ps slew limit. The slew report's reader must read a good report and stop on a line it
# does not understand.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] corner_alone.tcl]
source [file join [file dirname [info script]] slew_report.tcl]

set failures 0
proc expect_stop {label script} {
  if {[catch {uplevel #0 $script} message]} {
    puts "eco self-test: $label stopped as it must: $message"
  } else {
    puts "eco self-test: FAIL, $label did not stop"
    incr ::failures
  }
}

# The slew report's reader
set good "max slew\n\nPin                                    Limit    Slew   Slack\n------------------------------------------------------------\nu_a/ENA  320.0000  327.3430   -7.3430 (VIOLATED)\n"
set pins [parse_slew_report $good]
if {$pins ne {u_a/ENA 320.0000}} {
  puts "eco self-test: FAIL, the slew report's reader read {$pins} from a good report"
  incr failures
} else {
  puts "eco self-test: the slew report's reader read a good report as {$pins}"
}
expect_stop "the slew report's reader on a changed line" {
  parse_slew_report "max slew\nu_a/ENA 320.0000 327.3430 -7.3430 (VIOLATED) extra\n"
}

set case $::env(ECO_SELF_TEST_CASE)
if {![dict exists {hold fast setup slow slew slow} $case]} {
  error "eco self-test: ECO_SELF_TEST_CASE must be hold, setup or slew, not $case"
}
set corner [dict get {hold fast setup slow slew slow} $case]
set check [dict get {slow setup fast hold} $corner]
open_corner_stage eco_hold $corner
if {[catch {check_corner_alone self_test $check} message]} {
  puts "eco self-test: FAIL, the $corner check stopped on the ECO's database: $message"
  incr failures
}
if {$case eq "slew"} {
  set_max_transition 10 [current_design]
  set bad "a 10 ps slew limit"
} else {
  set_clock_uncertainty [dict get {setup -setup hold -hold} $case] 100 [all_clocks]
  set bad "100 ps of $case uncertainty"
}
expect_stop "the $corner check with $bad" {
  check_corner_alone self_test $check
}
if {$failures} {
  error "eco self-test: $failures checks did not behave"
}
puts "eco self-test: the $corner check passed the ECO's database and stopped with $bad"
