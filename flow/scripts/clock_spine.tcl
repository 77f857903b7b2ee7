# Clock spine of the top, sourced by cts.tcl

# The spine runs along the south band from the clock pin, with a repeater
# every spine_step um. Each partition has a tap under the clock pin in the
# middle of its south edge, and each region of the top a tap that the tree
# builder grows a tree from. Delay buffers in front of the early taps then
# bring every region's registers level with the partitions' registers,
# whose insertion delay comes from the partitions' timing views.

# The ideal latencies that flow.sdc gives before the tree end here. A
# latency left on a partition's clock pin would keep that pin ideal under
# the propagated clock, and repair would time the partitions against a
# clock at zero.
unset_clock_latency [all_clocks]
foreach partition_inst [$block getInsts] {
  if {[[$partition_inst getMaster] getName] in $partitions} {
    unset_clock_latency [get_pins [$partition_inst getName]/clk]
  }
}

set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_middle [expr {double([$core yMin]) / $units + $band_height / 2}]
set band_top [expr {double([$core yMin]) / $units + $band_height - 0.5}]

# Insertion delay of a partition at one corner, the max_clock_tree_path that
# the views stage keeps in a comment on the clk pin of its timing view. That
# is the arrival at its latest register, and the registers at its pins come
# late on its tree, after those behind clock gates.
proc partition_insertion {partition corner_name} {
  set view build/$partition/views/${partition}_$corner_name.lib
  if {![regexp {max_clock_tree_path ([-0-9.]+)} [exec cat $view] -> delay]} {
    error "$view gives no max_clock_tree_path"
  }
  return $delay
}

# Regions and their registers
# The band's registers spread over the whole row, so they are split by the
# partition that they stand under, each group with a tap of its own.
set first [[$block findInst [lindex $partition_order 0]] getBBox]
set last [[$block findInst [lindex $partition_order end]] getBBox]
set region_sinks {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < [$first xMin]} {
    set region west
  } elseif {$x >= [$last xMax]} {
    set region east
  } else {
    foreach name $partition_order {
      if {$x < [[[$block findInst $name] getBBox] xMax]} {
        set region band_$name
        break
      }
    }
  }
  # STA takes the names without the escapes that the database keeps
  dict lappend region_sinks $region [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
}
set clock_port_x [expr {double([[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMin]) / $units}]
set region_x [dict create \
  west [expr {(double([$core xMin]) + [$first xMin]) / 2 / $units}] \
  east [expr {(double([$core xMax]) + [$last xMax]) / 2 / $units}]]
foreach name $partition_order {
  set box [[$block findInst $name] getBBox]
  dict set region_x band_$name [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
}

# Taps
set taps {}
foreach name $partition_order {
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
  set x [expr {double($x) / $units}]
  set tap [inst_name [insert_buffer -buffer_cell $clock_root_buffer -net clk \
    -load_pins [get_pins $name/clk] -location [list $x $band_top] \
    -buffer_name clock_tap_$name -net_name clock_$name]]
  dict set taps $tap [dict create kind partition name $name x $x]
}
set region_nets {}
dict for {region sinks} $region_sinks {
  if {![llength $sinks]} {
    continue
  }
  set x [dict get $region_x $region]
  set tap [inst_name [insert_buffer -buffer_cell $clock_tap_buffer -net clk \
    -load_pins [get_pins $sinks] -location [list $x $band_middle] \
    -buffer_name clock_tap_$region -net_name clock_$region]]
  lappend region_nets [[[[$block findInst $tap] findITerm Y] getNet] getName]
  dict set taps $tap [dict create kind region name $region x $x sinks $sinks]
}

# Spine
set root [inst_name [insert_buffer -buffer_cell $clock_root_buffer -net clk \
  -load_pins [get_pins [lmap tap [dict keys $taps] {string cat $tap/A}]] \
  -location [list $clock_port_x $band_middle] -buffer_name clock_spine_root_buffer \
  -net_name clock_spine_root]]
foreach side {west east} {
  set direction [expr {$side eq "west" ? -1 : 1}]
  set net [[[[$block findInst $root] findITerm Y] getNet] getName]
  set x $clock_port_x
  set repeater 0
  while {1} {
    set x [expr {$x + $direction * $spine_step}]
    set beyond {}
    dict for {tap properties} $taps {
      if {$direction * ([dict get $properties x] - $x) > 0} {
        lappend beyond $tap/A
      }
    }
    if {![llength $beyond]} {
      break
    }
    set buffer [inst_name [insert_buffer -buffer_cell $clock_root_buffer -net $net \
      -load_pins [get_pins $beyond] -location [list $x $band_middle] \
      -buffer_name clock_spine_buffer_${side}_$repeater -net_name clock_spine_${side}_$repeater]]
    set net [[[[$block findInst $buffer] findITerm Y] getNet] getName]
    incr repeater
  }
}

# Region trees
clock_tree_synthesis -clk_nets $region_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
# Each tap's registers arrive at the pin arrival plus the partition's
# insertion delay, or at the mean arrival of the region's own registers.
# Against the extracted top, the placement estimate at the M5 rate ran 25 to
# 90 ps late on the clock, the most at the far taps, and global-route
# parasitics ran later still. At half the M5 resistance and capacitance it
# runs 10 to 30 ps late, evenly enough to balance the taps on.
proc tap_arrival {properties corner_name} {
  if {[dict get $properties kind] eq "partition"} {
    set name [dict get $properties name]
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [expr {[clock_arrival $name/clk $corner_name] + [partition_insertion [$master getName] $corner_name]}]
  }
  return [mean_arrival [dict get $properties sinks] $corner_name]
}

set_wire_rc -clock -resistance 0.00965 -capacitance 0.0858
estimate_parasitics -placement
set target 0.0
dict for {tap properties} $taps {
  set target [expr {max($target, [tap_arrival $properties slow])}]
}
set spine_report [open $reports/4_cts_spine.txt w]
puts $spine_report [format "%-28s %-10s %9s %9s %7s" tap kind slow fast buffers]
dict for {tap properties} $taps {
  set buffers 0
  set location [list [dict get $properties x] $band_middle]
  while {$target - [tap_arrival $properties slow] > $spine_tolerance && $buffers < 24} {
    insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins $tap/A] \
      -location $location -buffer_name ${tap}_delay$buffers -net_name ${tap}_delayed$buffers
    estimate_parasitics -placement
    incr buffers
  }
  puts $spine_report [format "%-28s %-10s %9.1f %9.1f %7d" $tap [dict get $properties kind] \
    [tap_arrival $properties slow] [tap_arrival $properties fast] $buffers]
}
close $spine_report
puts [exec cat $reports/4_cts_spine.txt]
set_wire_rc -clock -layer M5
