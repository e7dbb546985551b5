# Detailed route of an ECO on a routed database
#
# The router can stop on a pin of an untouched cell whose kept wire lost its access point
# (DRT-1231), and it names the pin only in the log, which the stage runner writes to
# logs/STAGE.log. Such a pin's net is unrouted too and the route started again, at most
# `attempts` times in all; any other error, or a stop without a new pin named, ends the stage.
#
# The route must also end clean: the router's violation report (-output_drc) is read afterwards,
# and any violation left ends the stage, as does a missing report.
proc eco_route_violations {report} {
  if {![file exists $report]} {
    error "eco: no router violation report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

proc eco_detailed_route {log attempts args} {
  set block [ord::get_db_block]
  set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
  if {[lsearch -exact $args -output_drc] < 0 || $report eq ""} {
    error "eco: give detailed_route an -output_drc report"
  }
  set unrouted_again {}
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $report
    if {![catch {detailed_route {*}$args} message]} {
      set left [eco_route_violations $report]
      if {$left > 0} {
        error "eco: $left router violations left in $report after attempt $attempt"
      }
      return $unrouted_again
    }
    if {![string match *DRT-1231* $message] || $attempt >= $attempts} {
      error "eco: detailed route stopped at attempt $attempt: $message"
    }
    flush stdout
    set file [open $log]
    set text [read $file]
    close $file
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {$pin ni $unrouted_again && $pin ni $pins} {
        lappend pins $pin
      }
    }
    if {$pins eq {}} {
      error "eco: DRT-1231 without a new pin named in $log"
    }
    foreach pin $pins {
      lappend unrouted_again $pin
      # The log prints the name as the database holds it; without its escapes as a fallback
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm eq "NULL"} {
        error "eco: no pin $pin in the database"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "eco: pin $pin has no net"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: attempt $attempt stopped on $pin without access point; its net [$net getName] is unrouted"
    }
  }
}
