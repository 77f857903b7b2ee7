# Setup slack of the functional SRAM paths of a level (openroad -exit -no_init)

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "srp_tile"}]
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set variant [expr {[info exists ::env(SIGNOFF_VARIANT)] ? $::env(SIGNOFF_VARIANT) : ""}]
set slack_min 50.0

proc fail {text} {
  puts "sram paths: FAIL $text"
  exit 1
}

# Database and parasitics
# The final database is timed on the SPEF that sign-off extracted from it,
# every earlier one on parasitics estimated from placement.
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
} else {
  set database ""
  foreach stage {6_final 4_cts 3_place} {
    if {[file exists $build_root/$level/$stage.odb]} {
      set database $build_root/$level/$stage.odb
      break
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  fail "no database of $level: not built yet"
}
set final [string match 6_final* [file tail $database]]
set spef $signoff_dir/$level$variant/parasitics/SS.spef
if {$final && ![file exists $spef]} {
  fail "$spef not built yet: run sign-off on $level first"
}

set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level/func.sdc"}]
if {![file exists $sdc]} {
  fail "no constraints $sdc"
}

# Views of the slow corner, as the flow reads them
set ::env(LEVEL) $level
set ::env(BUILD) $build_root/$level
set ::env(BUILD_ROOT) $build_root
set ::env(CORNER) slow
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 4
}
source flow/scripts/load.tcl

read_db $database
if {![regexp {3_place} [file tail $database]]} {
  set clock_tree_built 1
}
read_sdc $sdc
if {$final} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  puts "parasitics: $spef"
} else {
  set_parasitics
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}
puts "database: $database"
puts "constraints: $sdc"

# Worst path into and out of every memory
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend memories [$inst getName]
  }
}
if {[llength $memories] == 0} {
  fail "no fakeram instance in $database"
}

# A search frees the path ends of the one before, so each is read at once.
proc worst_path {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

set problems {}
puts [format "%-28s %10s %10s  %s" memory "into ps" "out of ps" "worst paths"]
foreach name [lsort $memories] {
  set cell [get_cells $name]
  set into [worst_path -to [get_pins -of_objects $cell -filter "direction == input"]]
  set out_of [worst_path -from $cell]
  if {$into eq "" || $out_of eq ""} {
    lappend problems "$name has no constrained path in or out"
    continue
  }
  lassign $into into_slack into_start
  lassign $out_of out_slack - out_end
  puts [format "%-28s %10.1f %10.1f  from %s, to %s" $name $into_slack $out_slack $into_start $out_end]
  foreach {side slack} [list into $into_slack "out of" $out_slack] {
    if {$slack < $slack_min} {
      lappend problems [format "%s: setup slack %.1f ps on the paths %s it, under %.0f ps" $name $slack $side $slack_min]
    }
  }
}

foreach problem $problems {
  puts "sram paths: FAIL $problem"
}
if {[llength $problems]} {
  exit 1
}
puts "sram paths of $level: passed"
