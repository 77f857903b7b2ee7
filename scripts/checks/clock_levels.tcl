# Clock insertion delay and skew across the levels of srp_top, flat (sta -no_init -exit)

set check_name "clock levels"
source [file join [file dirname [info script]] flat_load.tcl]
flat_load func

# The specification gives each channel 20% of the period (178 ps) for the
# wire, the clock skew between levels and OCV. Mean arrivals of two levels
# further apart than that leave nothing for the wire.
set level_skew_max 177.8

# Register clock pins by level. The memories are clocked early on purpose
# and stay out.
array set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match fakeram* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
    continue
  }
  set group top
  regexp {^(u_cond|u_tile[0-9])/} $name -> group
  # Over both corners, the latest arrival is the slow corner's and the
  # earliest the fast corner's.
  lappend arrivals($group,slow) [get_property $pin arrival_max_rise]
  lappend arrivals($group,fast) [get_property $pin arrival_min_rise]
}

set groups {top u_cond u_tile0 u_tile1 u_tile2 u_tile3}
foreach group $groups {
  if {![info exists arrivals($group,slow)]} {
    flat_fail "no register clock pin found in $group"
  }
}

puts [format "%-8s %7s  %-6s %8s %8s %8s %8s" level flops corner min mean max skew]
set problems 0
foreach corner {slow fast} {
  set means {}
  foreach group $groups {
    set values [lsort -real $arrivals($group,$corner)]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    dict set means $group $mean
    puts [format "%-8s %7d  %-6s %8.1f %8.1f %8.1f %8.1f" $group $count $corner \
      [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  set ordered [lsort -real -stride 2 -index 1 $means]
  set skew [expr {[lindex $ordered end] - [lindex $ordered 1]}]
  puts [format "skew between levels at %s: %.1f ps, from %s to %s" $corner $skew [lindex $ordered 0] [lindex $ordered end-1]]
  if {$skew > $level_skew_max} {
    puts [format "clock levels: FAIL skew between levels %.1f ps at %s, over %.1f ps" $skew $corner $level_skew_max]
    incr problems
  }
}
if {$problems} {
  exit 1
}
puts "clock levels: passed"
