# Clock arrivals, shared by the stages from the clock tree on

# Rising clock arrival at a pin at one corner, in ps
proc clock_arrival {pin_name corner_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner_name} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "no clock arrives at $pin_name at the $corner_name corner"
  }
  return $arrival
}

proc mean_arrival {pin_names corner_name} {
  set sum 0.0
  foreach pin_name $pin_names {
    set sum [expr {$sum + [clock_arrival $pin_name $corner_name]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

# Earliest, mean and latest arrival at the registers' clock pins, by corner
proc report_register_clocks {file_name} {
  global corners
  set pins [register_clock_pins]
  set report [open $file_name w]
  puts $report [format "%-8s %8s %8s %8s %8s %8s" corner registers earliest mean latest spread]
  foreach corner_name $corners {
    set arrivals [lmap pin $pins {clock_arrival $pin $corner_name}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%-8s %8d %8.1f %8.1f %8.1f %8.1f" $corner_name [llength $pins] $earliest \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $latest [expr {$latest - $earliest}]]
  }
  close $report
  puts [exec cat $file_name]
}
