# Floorplan and scan targets of a placed level (openroad -exit -no_init)

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "srp_tile"}]
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_root/$level/3_place.odb"}]
source flow/levels/$level.tcl

set problems {}
proc problem {text} {
  global problems
  lappend problems $text
  puts "FAIL $text"
}

# Targets of the specification
set start_utilization 0.52
set utilization_tolerance 0.015
set halo_um 10.0
set pin_track_um 0.048
set channel_max_um 12.0
set chain_limit 3000
set memories {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
array set chain_count {srp_tile 3 srp_cond 2 srp_top 2}
array set top_layer {srp_tile M6 srp_cond M6 srp_top M7}

read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $units / $units}]

# Starting utilization from synthesis
set synth_area ""
set stat [open $build_root/$level/reports/synth_stat.txt]
foreach line [split [read $stat] "\n"] {
  regexp {Chip area for module '\\?[^']*': ([0-9.]+)} $line -> synth_area
}
close $stat
if {$synth_area eq ""} {
  problem "no synthesized area in $build_root/$level/reports/synth_stat.txt"
} else {
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / $units / $units}]
    }
  }
  if {$level eq "srp_top"} {
    # The top's own regions are the rows west of the conditioner and east of
    # tile 3, at a quarter of the partitions' height, where neither the
    # channels' blockages nor the power map cut them.
    set first [[$block findInst [lindex $partition_order 0]] getBBox]
    set last [[$block findInst [lindex $partition_order end]] getBBox]
    set height [expr {([$first yMax] - [$first yMin]) / $units}]
    set probe_y [expr {[$first yMin] + ([$first yMax] - [$first yMin]) / 4}]
    set west_width 0.0
    set east_width 0.0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] > $probe_y || [$row_box yMax] <= $probe_y} {
        continue
      }
      if {[$row_box xMax] <= [$first xMin]} {
        set west_width [expr {max($west_width, ([$row_box xMax] - [$core xMin]) / $units)}]
      }
      if {[$row_box xMin] >= [$last xMax]} {
        set east_width [expr {max($east_width, ([$core xMax] - [$row_box xMin]) / $units)}]
      }
    }
    set west_channel [expr {([$first xMin] - [$core xMin]) / $units - $west_width}]
    set east_channel [expr {([$core xMax] - [$last xMax]) / $units - $east_width}]
    puts [format "top regions: west %.3f um, east %.3f um wide" $west_width $east_width]
    set partitions_area 0.0
    foreach name $partition_order {
      set master [[$block findInst $name] getMaster]
      set partitions_area [expr {$partitions_area + [$master getWidth] * [$master getHeight] / $units / $units}]
    }
    set utilization [expr {($synth_area + $macro_area - $partitions_area) / (($west_width + $east_width) * $height)}]
  } else {
    set utilization [expr {($synth_area + $macro_area) / $core_area}]
  }
  puts [format "utilization at the start: %.1f%%" [expr {100 * $utilization}]]
  if {abs($utilization - $start_utilization) > $utilization_tolerance} {
    problem [format "starting utilization %.1f%%, planned 52%%" [expr {100 * $utilization}]]
  }
}

# Outline of the top: 5:2, long side west to east, as exactly as the site
# grid allows
if {$level eq "srp_top"} {
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set die_width [expr {[$die xMax] - [$die xMin]}]
  set die_height [expr {[$die yMax] - [$die yMin]}]
  puts [format "die aspect ratio: %.4f" [expr {double($die_width) / $die_height}]]
  if {abs($die_width - 2.5 * $die_height) > $site / 2.0} {
    problem [format "die %.3f x %.3f um is not 5:2 to the site grid" [expr {$die_width / $units}] [expr {$die_height / $units}]]
  }
}

# Macros: orientation, edges, keep-outs
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    lappend cells $inst
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getOrient] ne "R0"} {
    problem "macro $name is [$inst getOrient], planned R0 with pins facing west"
  }
  set box [$inst getBBox]
  if {[$master getName] in $memories} {
    # Flush to an edge, or as near as the M4 tracks of its pins allow
    set slack [expr {round($pin_track_um * $units)}]
    if {[$box xMax] != [$core xMax] && [$box xMin] != [$core xMin] \
        && abs([$box yMax] - [$core yMax]) >= $slack && abs([$box yMin] - [$core yMin]) >= $slack} {
      problem "memory $name is not flush with an edge of the core"
    }
    set west [expr {[$box xMin] - $halo_um * $units}]
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > $west && [$cell_box xMin] < [$box xMin] \
          && [$cell_box yMax] > [$box yMin] && [$cell_box yMin] < [$box yMax]} {
        problem "cell [$cell getName] inside the pin-side keep-out of $name"
        break
      }
    }
  }
}

# Channels between partitions, and between the partitions and the regions
if {$level eq "srp_top"} {
  foreach {side width} [list west $west_channel east $east_channel] {
    puts [format "channel beside the %s region: %.3f um" $side $width]
    if {$width <= 0 || $width > $channel_max_um} {
      problem [format "channel beside the %s region is %.3f um" $side $width]
    }
  }
  set previous ""
  foreach name $partition_order {
    set box [[$block findInst $name] getBBox]
    if {$previous ne ""} {
      set channel [expr {([$box xMin] - [$previous xMax]) / $units}]
      puts [format "channel before %s: %.3f um" $name $channel]
      if {$channel <= 0 || $channel > $channel_max_um} {
        problem [format "channel before %s is %.3f um" $name $channel]
      }
    }
    set previous $box
  }
}

# Pin sides
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$pin_box xMin] == [$die xMin]} {
    set side west
  } elseif {[$pin_box xMax] == [$die xMax]} {
    set side east
  } elseif {[$pin_box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  if {$level eq "srp_top"} {
    if {[string match in_* $name] || [string match scan_in* $name]} {
      set wanted west
    } elseif {[string match out_* $name] || [string match scan_out* $name]} {
      set wanted east
    } else {
      set wanted south
    }
  } else {
    if {[regexp {_in(\[[0-9]+\])?$} $name] || [string match scan_in* $name]} {
      set wanted west
    } elseif {[regexp {_out(\[[0-9]+\])?$} $name] || [string match scan_out* $name]} {
      set wanted east
    } else {
      set wanted south
    }
  }
  if {$side ne $wanted} {
    problem "pin $name on the $side edge, planned $wanted"
  }
}

# Port registers next to their pins
# The placement holds them at most a few columns from the edge, so a
# register farther than this has moved or was never held.
set port_register_limit_um 10.0
source flow/scripts/port_registers.tcl
set far 0
set farthest 0.0
set pairs [port_register_pairs $block]
foreach pair $pairs {
  lassign $pair inst pin_x pin_y
  set box [$inst getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) \
    + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / $units}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $port_register_limit_um} {
    incr far
    if {$far <= 5} {
      problem [format "port register %s is %.1f um from its pin" [$inst getName] $distance]
    }
  }
}
puts [format "port registers: %d, farthest %.1f um from its pin" [llength $pairs] $farthest]
if {![llength $pairs]} {
  problem "no port register found"
} elseif {$far > 5} {
  problem "[expr {$far - 5}] more port registers over $port_register_limit_um um from their pins"
}

# Scan chains, traced from each scan_in through SI and QN
# Repair may have put buffers on a chain, so the trace follows them.
proc chain_successor {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  if {$depth > 64} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set found [chain_successor [$output getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  foreach port [$net getBTerms] {
    return [list port $port]
  }
  return {}
}

set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= 2 * $chain_limit} {
    set step [chain_successor $net 0]
    if {[lindex $step 0] eq "flop"} {
      incr length
      set net [[[lindex $step 1] findITerm QN] getNet]
    } else {
      if {[lindex $step 0] eq "port"} {
        set end [[lindex $step 1] getName]
      }
      break
    }
  }
  if {$length == 0} {
    continue
  }
  incr chains
  puts "scan chain $index: $length flops, ending at [expr {$end eq "" ? "nothing" : $end}]"
  if {$length > $chain_limit} {
    problem "scan chain $index has $length flops, over $chain_limit"
  }
  if {$end ne "scan_out\[$index\]"} {
    problem "scan chain $index does not end at scan_out\[$index\]"
  }
}
if {$chains != $chain_count($level)} {
  problem "$chains scan chains, planned $chain_count($level)"
}

# Routing layers of the flow settings
if {![info exists routing_top_layer]} {
  problem "flow/levels/$level.tcl sets no routing_top_layer"
} elseif {$routing_top_layer ne $top_layer($level)} {
  problem "routing up to $routing_top_layer, planned $top_layer($level)"
}

if {[llength $problems] > 0} {
  puts "floorplan check of $level: [llength $problems] problems"
  exit 1
}
puts "floorplan check of $level: passed"
