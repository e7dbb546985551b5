# Cluster pins timed flat

# Run the flat timing session of this corner, which leaves the design linked and constrained
source [file join [file dirname [info script]] flat_timing.tcl]

# Time the worst path through each listed pin, for each check whose slack on the view is low
set threshold $env(VIEW_THRESHOLD)
set source [open $env(VIEW_PINS)]
set file [open $env(VIEW_OUT) w]
set timed 0
while {[gets $source line] >= 0} {
  lassign $line name direction view_setup view_hold
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "view_optimism: pin $name is not in the flat design"
  }
  foreach {check side view} [list setup max $view_setup hold min $view_hold] {
    if {![string is double -strict $view] || $view >= $threshold} continue
    set path [lindex [find_timing_paths -through $pin -path_delay $side -group_path_count 1 \
                        -endpoint_path_count 1] 0]
    set flat none
    if {$path ne ""} {
      set flat [format %.2f [get_property $path slack]]
    }
    puts $file "$name $direction $check $view $flat"
    incr timed
  }
}
close $source
close $file
puts "view_optimism: timed $timed checks through cluster pins flat"
