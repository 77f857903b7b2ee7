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
exit [expr {$problems > 0}]
