# Flat setup and hold of srp_top across both levels (sta -no_init -exit)

set script [info script]
set check_name "flat timing"
source [file join [file dirname $script] flat_load.tcl]

# One session a mode, because an SDC once read cannot be taken back
if {![info exists ::env(FLAT_MODE)]} {
  flat_inputs
  set failed {}
  foreach mode {func bist shift} {
    set ::env(FLAT_MODE) $mode
    if {[catch {exec sta -no_init -no_splash -threads 4 -exit $script >@ stdout 2>@ stderr}]} {
      lappend failed $mode
    }
  }
  if {[llength $failed]} {
    puts "flat timing: FAIL in [join $failed {, }]"
    exit 1
  }
  puts "flat timing: passed"
  exit 0
}

set mode $::env(FLAT_MODE)
flat_load $mode

set problems 0
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts "$mode $corner $check: FAIL no constrained path"
      incr problems
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
    set verdict [expr {$slack < 0 ? "FAIL" : "met"}]
    puts [format "%-6s %-5s %-6s %9.1f ps  %s at %s" $mode $corner $check $slack $verdict $endpoint]
    if {$slack < 0} {
      incr problems
    }
  }
}

# Registers that no clock edge reaches
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival] || [string match -nocase *inf $arrival]} {
      lappend unclocked [get_full_name $pin]
      break
    }
  }
}
if {[llength $unclocked]} {
  puts "$mode unclocked: FAIL [llength $unclocked] register clock pins, [lindex $unclocked 0] first"
  incr problems
} else {
  puts "$mode unclocked: none"
}

# Endpoints without a constraint
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set lines [split [string trim [sta::redirect_string_end]] "\n"]
set count 0
if {[llength $lines]} {
  if {![regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} [lindex $lines 0] -> count]
      || $count != [llength $lines] - 1} {
    puts "$mode unconstrained: FAIL check_setup printed [lindex $lines 0]"
    incr problems
  } else {
    puts "$mode unconstrained: FAIL $count endpoints, [string trim [lindex $lines 1]] first"
    incr problems
  }
} else {
  puts "$mode unconstrained: none"
}

exit [expr {$problems > 0}]
