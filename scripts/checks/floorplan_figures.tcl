# SLVT share of the cells of every level (openroad -exit -no_init)

set slvt_limit 28.0
set levels {srp_tile srp_cond srp_top}
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]

proc fail {text} {
  puts "floorplan figures: FAIL $text"
  exit 1
}

# The latest database of each level, or those named in DATABASES
if {[info exists ::env(DATABASES)]} {
  set databases $::env(DATABASES)
} else {
  set databases {}
  foreach level $levels {
    set found ""
    foreach stage {6_final 5_route 4_cts 3_place} {
      if {[file exists $build_root/$level/$stage.odb]} {
        set found $build_root/$level/$stage.odb
        break
      }
    }
    if {$found eq ""} {
      fail "no database of $level: not built yet"
    }
    lappend databases $found
  }
}

# Logic cells only. Taps, fillers and decaps carry no logic, and the
# flavour is the last part of the master name (_R, _L, _SL).
set problems {}
array set counts {}
puts [format "%-10s %-30s %7s %7s %7s %7s" level database RVT LVT SLVT "SLVT %"]
foreach path $databases {
  if {![file exists $path]} {
    fail "$path not built yet"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set level [$block getName]
  foreach flavour {R L SL} {
    set counts($level,$flavour) 0
  }
  set partitions($level) {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[$master getName] in $levels} {
        lappend partitions($level) [$master getName]
      }
      continue
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      lappend problems "$level: [$inst getName] is a [$master getName], of no known flavour"
      continue
    }
    incr counts($level,$flavour)
  }
  odb::dbDatabase_destroy $db

  set total [expr {$counts($level,R) + $counts($level,L) + $counts($level,SL)}]
  if {$total == 0} {
    fail "$path holds no standard cells"
  }
  set share [expr {100.0 * $counts($level,SL) / $total}]
  puts [format "%-10s %-30s %7d %7d %7d %6.1f%%" $level $path $counts($level,R) $counts($level,L) $counts($level,SL) $share]
  if {$share > $slvt_limit} {
    lappend problems [format "%s: SLVT share %.1f%%, over %.0f%%" $level $share $slvt_limit]
  }
}

# Whole block, each partition counted once for every placement
if {[info exists partitions(srp_top)]} {
  foreach flavour {R L SL} {
    set whole($flavour) $counts(srp_top,$flavour)
  }
  set complete 1
  foreach partition $partitions(srp_top) {
    if {![info exists counts($partition,R)]} {
      set complete 0
      continue
    }
    foreach flavour {R L SL} {
      incr whole($flavour) $counts($partition,$flavour)
    }
  }
  if {$complete} {
    set total [expr {$whole(R) + $whole(L) + $whole(SL)}]
    puts [format "%-10s %-30s %7d %7d %7d %6.1f%%" all "" $whole(R) $whole(L) $whole(SL) \
      [expr {100.0 * $whole(SL) / $total}]]
  }
}

foreach problem $problems {
  puts "floorplan figures: FAIL $problem"
}
if {[llength $problems]} {
  exit 1
}
puts "floorplan figures: passed"
