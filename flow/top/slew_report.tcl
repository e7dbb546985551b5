# Merge-join top: the pins over their slew limit, read from report_check_types

# {pin: limit in ps} from the text of 'report_check_types -max_slew -violators'; a line that is
# not understood stops the stage, so that a changed report format is never read as no violation
proc parse_slew_report {text} {
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
        || [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> name limit]} {
      error "slew report line not understood: $line"
    }
    dict set pins $name $limit
  }
  return $pins
}
