# Clock spine of the top, sourced by cts.tcl

# The spine runs along the south band from the clock pin, with a strong
# repeater every spine_step um. Each partition has a tap under its clock pin,
# in the middle of its south edge. The top's registers are split into small
# groups, and each group has a tap at its centre from which the tree builder
# grows a short tree. Delay buffers in front of the early taps then bring
# every group level with the partitions' port registers.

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
set first [[$block findInst [lindex $partition_order 0]] getBBox]
set last [[$block findInst [lindex $partition_order end]] getBBox]
set band_middle [expr {double([$core yMin]) / $units + $band_height / 2}]
set band_top [expr {double([$core yMin]) / $units + $band_height - 0.5}]
set partition_south [expr {double([$first yMin]) / $units}]

# Port register insertion
# The top's registers talk to the partitions' port registers, which need not
# be their latest. The views stage keeps the mean clock arrival at the port
# registers in a comment on the clk pin of each timing view.
proc port_register_insertion {partition corner_name} {
  global build_root
  set view $build_root/$partition/views/${partition}_$corner_name.lib
  if {![regexp {port_register_mean ([-0-9.]+)} [exec cat $view] -> insertion]} {
    error "$view gives no port_register_mean"
  }
  return $insertion
}

# Register groups
# Registers in the band are grouped by the partition above them, or as the
# band's west or east end. The west and east regions are tall and narrow, so
# their registers are grouped in slabs of region_slab um, each with a tap of
# its own.
# The registers that drive a memory form groups of their own, because the
# memory's clock buffer later climbs their tree to its lead, and its wire
# would slow every register on the branch that it joins. They are cut into
# slabs too. As one group, the power map's registers along its 70 um pin
# edge got leaves that drove sinks 70 um apart, with 63.6 ps of clock slew
# at TT against 60 (trial R14a).
set memory_drivers {}
foreach memory $memories {
  foreach pin [memory_registers $memory] {
    dict set memory_drivers [file dirname $pin] [$memory getName]
  }
}
set group_sinks {}
set group_points {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < [$first xMin]} {
    set side west
  } elseif {$x >= [$last xMax]} {
    set side east
  } else {
    foreach name $partition_order {
      if {$x < [[[$block findInst $name] getBBox] xMax]} {
        set side $name
        break
      }
    }
  }
  set y_um [expr {double($y) / $units}]
  if {[dict exists $memory_drivers [$inst getName]]} {
    set slab [expr {int(max(0.0, $y_um - $partition_south) / $region_slab)}]
    set group memory_[lindex [split [dict get $memory_drivers [$inst getName]] .] 0]_$slab
  } elseif {$y_um < $partition_south} {
    set group band_$side
  } else {
    set group ${side}_[expr {int(($y_um - $partition_south) / $region_slab)}]
  }
  # STA takes the names without the escapes that the database keeps
  dict lappend group_sinks $group [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
  dict lappend group_points $group [list [expr {double($x) / $units}] $y_um]
}
set clock_port_x [expr {double([[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMin]) / $units}]

# Taps
set taps {}
foreach name $partition_order {
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
  set x [expr {double($x) / $units}]
  set tap [inst_name [insert_buffer -buffer_cell $clock_root_buffer -net clk \
    -load_pins [get_pins $name/clk] -location [list $x $band_top] \
    -buffer_name clock_tap_$name -net_name clock_$name]]
  dict set taps $tap [dict create kind partition name $name x $x feed $tap]
}
set group_nets {}
dict for {group sinks} $group_sinks {
  set points [dict get $group_points $group]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set tap [inst_name [insert_buffer -buffer_cell $clock_tap_buffer -net clk \
    -load_pins [get_pins $sinks] -location [list $x $y] \
    -buffer_name clock_tap_$group -net_name clock_$group]]
  lappend group_nets [[[[$block findInst $tap] findITerm Y] getNet] getName]
  # A tap up a region is fed over a long wire by a drop buffer in the band,
  # so that no delay buffer drives that wire.
  set feed $tap
  if {$y > $partition_south} {
    set feed [inst_name [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $tap/A] \
      -location [list $x $band_middle] -buffer_name ${tap}_drop -net_name ${tap}_dropped]]
  }
  dict set taps $tap [dict create kind group name $group x $x sinks $sinks feed $feed]
}

# Spine
set root [inst_name [insert_buffer -buffer_cell $spine_buffer -net clk \
  -load_pins [get_pins [lmap properties [dict values $taps] {string cat [dict get $properties feed]/A}]] \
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
        lappend beyond [dict get $properties feed]/A
      }
    }
    if {![llength $beyond]} {
      break
    }
    set buffer [inst_name [insert_buffer -buffer_cell $spine_buffer -net $net \
      -load_pins [get_pins $beyond] -location [list $x $band_middle] \
      -buffer_name clock_spine_buffer_${side}_$repeater -net_name clock_spine_${side}_$repeater]]
    set net [[[[$block findInst $buffer] findITerm Y] getNet] getName]
    incr repeater
  }
}

# Group trees
# Clusters are held to 30 um across. In R10 a leaf of the power map's
# registers drove sinks 92 um apart, up and down the east region, and its
# farthest clock pins saw 66 ps of slew at TT against 60.
clock_tree_synthesis -clk_nets $group_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets
set_propagated_clock [all_clocks]

# Balance
# The taps are balanced on global-route parasitics, with the route stage's
# layers. Placement estimates at any one wire rate left the regions up to
# 50 ps apart after routing (R4), because their feeds run partly up the
# narrow regions and partly along the band.
proc tap_arrival {properties corner_name} {
  if {[dict get $properties kind] eq "partition"} {
    set name [dict get $properties name]
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [expr {[clock_arrival $name/clk $corner_name] + [port_register_insertion [$master getName] $corner_name]}]
  }
  return [mean_arrival [dict get $properties sinks] $corner_name]
}

# Buffers inserted during an incremental global route are legalized at
# once, which crashes the legalizer unless it has run before.
detailed_placement -max_displacement $max_displacement
set_routing_layers -signal M2-$routing_top_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$routing_top_layer $route_adjustment
global_route {*}$global_route_args
estimate_parasitics -global_routing

# The target is the latest tap before any delay is added. Each round then
# gives every early tap the whole delay buffers that its gap to the target
# asks for, and routes them. The first buffer of a chain takes longer than
# the others, which drive no wire, so the first round stops a buffer short.
# Taking a buffer off a tap that came out late left the estimator's
# parasitics inconsistent (EST-0104), so the rounds only add.
set target -1e9
dict for {tap properties} $taps {
  set target [expr {max($target, [tap_arrival $properties slow])}]
}
set delay_buffers {}
for {set round 0} {$round < 5} {incr round} {
  set changes {}
  dict for {tap properties} $taps {
    set gap [expr {$target - [tap_arrival $properties slow]}]
    set count [expr {int(floor($gap / $delay_buffer_step + ($round ? 0.5 : -0.5)))}]
    if {$count > 0} {
      dict set changes $tap $count
    }
    puts [format "balance round %d: %s %.1f ps early, %d buffers" $round $tap $gap $count]
  }
  if {![dict size $changes]} {
    break
  }
  global_route -start_incremental
  dict for {tap count} $changes {
    set properties [dict get $taps $tap]
    set location [list [dict get $properties x] $band_middle]
    set feed [dict get $properties feed]
    for {set index 0} {$index < $count} {incr index} {
      dict incr delay_buffers $tap
      set number [dict get $delay_buffers $tap]
      insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins $feed/A] \
        -location $location -buffer_name ${tap}_delay$number -net_name ${tap}_delayed$number
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Trim
# A whole buffer is about 31 ps, so the last delay buffer of each tap then
# takes the size that brings its tap closest to the target.
foreach tap [dict keys $delay_buffers] {
  if {![dict get $delay_buffers $tap]} {
    continue
  }
  set feed [dict get [dict get $taps $tap] feed]
  set buffer [[[[[$block findInst $feed] findITerm A] getNet] getFirstOutput] getInst]
  set best ""
  foreach size $delay_buffer_sizes {
    replace_cell [$buffer getName] $size
    estimate_parasitics -global_routing
    set miss [expr {abs($target - [tap_arrival [dict get $taps $tap] slow])}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $size]
    }
  }
  replace_cell [$buffer getName] [lindex $best 1]
  estimate_parasitics -global_routing
}

set spine_report [open $reports/4_cts_spine.txt w]
puts $spine_report "Port register insertion (ps): [join [lmap partition $partitions {format "%s %.1f at SS, %.1f at FF" $partition [port_register_insertion $partition slow] [port_register_insertion $partition fast]}] {; }]"
puts $spine_report [format "Target at SS on global-route parasitics: %.1f ps" $target]
puts $spine_report [format "%-28s %-10s %9s %9s %7s" tap kind slow fast buffers]
dict for {tap properties} $taps {
  set buffers [expr {[dict exists $delay_buffers $tap] ? [dict get $delay_buffers $tap] : 0}]
  puts $spine_report [format "%-28s %-10s %9.1f %9.1f %7d" $tap [dict get $properties kind] \
    [tap_arrival $properties slow] [tap_arrival $properties fast] $buffers]
}
close $spine_report
puts [exec cat $reports/4_cts_spine.txt]
estimate_parasitics -placement
