# Clock tree of a partition, sourced by cts.tcl

# The tree is built in five stages from the clock pin, so every register
# sees the same number of stages whatever its group:
#   root      a strong buffer at the middle of the registers, which the wire
#             from the clock pin reaches
#   gate      the clock gates, and one buffer for the ungated registers,
#             stand together beside the root
#   group     a strong buffer behind each gate drives its group's mid buffers
#   mid       one buffer for each cluster of leaf buffers
#   leaf      one buffer for each cluster of nearby registers
# A group with few registers then reaches them as early as a large one, less
# only the shorter wires, which the balance step below makes up.

set root_cell BUFx24_ASAP7_75t_R
set group_cell BUFx24_ASAP7_75t_R
set mid_cell BUFx24_ASAP7_75t_R
set leaf_cell BUFx16f_ASAP7_75t_R
set leaf_size 28
set mid_size 16

set units [$block getDbUnitsPerMicron]
# A mid buffer of the conditioner's ungated registers drove 16 leaves across
# the whole partition, and its farthest leaf came 80 ps after it at SS, so
# clusters are also held to a span.
set leaf_extent [expr {20 * $units}]
set mid_extent [expr {40 * $units}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc clock_buffer {cell name x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Nets never take an instance's name, which would make the SPEF name map
# ambiguous.
proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Splits {object x y} items in halves across their longer side until each
# part holds at most size items and spans at most extent database units.
proc clusters {items size extent} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $size && max($width, $height) <= $extent)} {
    return [list $items]
  }
  set index [expr {$width > $height ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size $extent] \
    [clusters [lrange $sorted $half end] $size $extent]]
}

# Builds the group, mid and leaf stages under a driver output pin, on its
# net if it has one.
proc build_group {driver group_name sinks} {
  global group_cell mid_cell leaf_cell leaf_size mid_size leaf_extent mid_extent
  lassign [iterm_xy $driver] x y
  set group_net [$driver getNet]
  if {$group_net eq "NULL"} {
    set group_net [clock_net ${group_name}_group]
    $driver connect $group_net
  }
  set group_buffer [clock_buffer $group_cell ${group_name}_group_buffer $x $y]
  [$group_buffer findITerm A] connect $group_net
  set mid_net_in [clock_net ${group_name}_mids]
  [$group_buffer findITerm Y] connect $mid_net_in

  set leaves {}
  set pins {}
  set index 0
  foreach cluster [clusters $sinks $leaf_size $leaf_extent] {
    lassign [centroid $cluster] x y
    lappend leaves [list $cluster $x $y]
  }
  set mid_index 0
  foreach mid_cluster [clusters $leaves $mid_size $mid_extent] {
    lassign [centroid $mid_cluster] x y
    set mid [clock_buffer $mid_cell ${group_name}_mid_$mid_index $x $y]
    [$mid findITerm A] connect $mid_net_in
    set leaf_net_in [clock_net ${group_name}_mid_${mid_index}_out]
    [$mid findITerm Y] connect $leaf_net_in
    foreach leaf $mid_cluster {
      lassign $leaf cluster x y
      set buffer [clock_buffer $leaf_cell ${group_name}_leaf_$index $x $y]
      [$buffer findITerm A] connect $leaf_net_in
      set sink_net [clock_net ${group_name}_leaf_${index}_out]
      [$buffer findITerm Y] connect $sink_net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $sink_net
        lappend pins [string map {[ \[ ] \]} [[$iterm getInst] getName]]/CLK
      }
      incr index
    }
    incr mid_index
  }
  return [list $group_buffer $pins]
}

# Sinks on the clock net: ungated registers and clock gates
set clock_net [[$block findBTerm clk] getNet]
set ungated {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    lappend ungated [list $iterm {*}[iterm_xy $iterm]]
  } else {
    error "clock net drives [$inst getName] ($master), which is neither a register nor a clock gate"
  }
}

# Gate bank at the middle of all registers
set all_sinks $ungated
set gated_groups {}
foreach gate $gates {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master]} {
      error "clock gate [$gate getName] drives [[$iterm getInst] getName] ($master)"
    }
    lappend sinks [list $iterm {*}[iterm_xy $iterm]]
  }
  lappend gated_groups $gate $sinks
  lappend all_sinks {*}$sinks
}
lassign [centroid $all_sinks] bank_x bank_y

# Root
# The root stands at the bank, so that the long wire from the clock pin
# carries one input pin and the pin's own driver sees no far load. A root at
# the pin drove the gates through 45 um of M5 at 130 ps of slew.
set root [clock_buffer $root_cell clock_root $bank_x $bank_y]
[$root findITerm A] connect $clock_net
set trunk [clock_net clock_trunk]
[$root findITerm Y] connect $trunk
foreach gate $gates {
  set gate_clock [$gate findITerm CLK]
  $gate_clock disconnect
  $gate_clock connect $trunk
  $gate setLocation [expr {round($bank_x)}] [expr {round($bank_y)}]
}

# Groups
# The ungated registers' group buffer hangs on the trunk itself. A buffer in
# the place of a gate made them the latest group by 30 ps in the conditioner,
# whose ungated registers spread over the whole partition.
set groups [list [build_group [$root findITerm Y] clock_ungated $ungated]]
set gate_index 0
foreach {gate sinks} $gated_groups {
  set gclk [$gate findITerm GCLK]
  set old_net [$gclk getNet]
  $gclk disconnect
  lappend groups [build_group $gclk clock_gate_$gate_index $sinks]
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  incr gate_index
}
detailed_placement -max_displacement $max_displacement
global_connect
puts [format "clock tree: %d ungated registers and %d clock gates, bank at (%.1f, %.1f)" \
  [llength $ungated] [llength $gates] [expr {$bank_x / $units}] [expr {$bank_y / $units}]]

# Balance
# A group whose mean arrival is early against the latest group at the slow
# corner gets delay buffers in front of its group buffer, one for each 30 ps
# of the gap (from 22 ps on) and at most three. A buffer gave 16 to 40 ps
# there once the bank was legalized, so the count is set once from the tree
# as built, rather than stepped.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_step 30
set delay_cell BUFx4_ASAP7_75t_R
set built [lmap group $groups {mean_arrival [lindex $group 1] slow}]
set target [tcl::mathfunc::max {*}$built]
set added 0
foreach group $groups arrival $built {
  set name [[lindex $group 0] getName]
  lassign [iterm_xy [[lindex $group 0] findITerm A]] x y
  set count [expr {min(3, int(($target - $arrival) / $delay_step + 0.25))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/A] \
      -location [list [expr {$x / $units}] [expr {$y / $units}]] \
      -buffer_name ${name}_delay_$index -net_name ${name}_delayed_$index
    incr added
  }
}
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
set arrivals [lmap group $groups {mean_arrival [lindex $group 1] slow}]
set group_report [open $reports/4_cts_groups.txt w]
puts $group_report [format "%-36s %9s %9s %9s %9s" group registers slow_built slow_mean fast_mean]
foreach group $groups before $built arrival $arrivals {
  puts $group_report [format "%-36s %9d %9.1f %9.1f %9.1f" [[lindex $group 0] getName] [llength [lindex $group 1]] \
    $before $arrival [mean_arrival [lindex $group 1] fast]]
}
close $group_report
puts [format "clock groups: %d, mean arrivals %.1f to %.1f ps at the slow corner, %d delay buffers" \
  [llength $groups] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $added]

# Port registers
# Sign-off times each corner alone, and the port budgets count from that
# corner's mean arrival at all registers. An input meets hold at FF without
# buffers only when its register is clocked some 20 ps before the mean, and
# the port skew limit keeps it within 44.5 ps of the mean at SS. The tree's
# branches do not keep one ratio between the corners: in R8 the tile's port
# registers, balanced at SS, came 15 ps after the mean at FF, and four hold
# buffers on each input then missed setup by 15 ps. Every leaf that clocks a
# port register therefore moves to a port tap of its edge, a strong buffer
# beside the root. Taps at the middle of their leaves drew the trunk out to
# both edges, and after extraction the conditioner's registers then spread
# 21 ps further at FF than in R8, where hold missed by 18 ps (R9 trial).
# Each tap takes delay buffers while its registers lie more than port_lead
# before the mean at FF or more than port_window before it at SS, and the
# last one is sized for a finer step. One tap for both edges spread the conditioner's port registers
# over 35 ps (R8). A leaf behind a clock gate stays, since the tap would
# bypass the gate.
source flow/scripts/port_registers.tcl
set port_lead 25
set port_fast_step 25
# The window is 9 ps inside the 44.5 ps of the skew limit, since sign-off
# found the conditioner's east port registers 49.4 ps before the mean at SS
# where the tree's estimate gave 38.1 ps (R9).
set port_window 35
set trim_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set all_registers [concat {*}[lmap group $groups {lindex $group 1}]]

proc ungated_leaf {leaf} {
  set mid [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
  set group_buffer [[[[$mid findITerm A] getNet] getFirstOutput] getInst]
  return [string match clock_ungated_* [$group_buffer getName]]
}

set sides [dict create]
set gated_leaves 0
foreach pair [port_register_pairs $block] {
  set clock_pin [[lindex $pair 0] findITerm CLK]
  set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
  if {![ungated_leaf $leaf]} {
    incr gated_leaves
    continue
  }
  set side [expr {[lindex $pair 1] < $bank_x ? "west" : "east"}]
  dict set sides $side leaves [$leaf getName] 1
}
set port_taps {}
dict for {side properties} $sides {
  set leaf_names [dict keys [dict get $properties leaves]]
  set x $bank_x
  set y $bank_y
  set tap [clock_buffer $group_cell clock_port_tap_$side $x $y]
  [$tap findITerm A] connect $trunk
  set tap_net [clock_net clock_port_tap_${side}_out]
  [$tap findITerm Y] connect $tap_net
  set pins {}
  foreach name $leaf_names {
    set input [[$block findInst $name] findITerm A]
    $input disconnect
    $input connect $tap_net
    foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [string map {[ \[ ] \]} [[$iterm getInst] getName]]/CLK
      }
    }
  }
  lappend port_taps [list $side $tap $x $y $pins]
}

# A mid buffer whose leaves have all moved to a port tap drives nothing
# and goes. In R8 four of the conditioner's were left, unloaded.
foreach inst [$block getInsts] {
  if {![string match clock_*_mid_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {![llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

proc port_offset {pins corner_name} {
  global all_registers
  return [expr {[mean_arrival $pins $corner_name] - [mean_arrival $all_registers $corner_name]}]
}

foreach port_tap $port_taps {
  lassign $port_tap side tap x y pins
  set delays {}
  for {set index 0} {$index < 6} {incr index} {
    if {[port_offset $pins fast] > -$port_lead - $port_fast_step / 2
        && [port_offset $pins slow] >= -$port_window} {
      break
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$tap getName]/A] \
      -location [list [expr {$x / $units}] [expr {$y / $units}]] \
      -buffer_name clock_port_tap_${side}_delay_$index -net_name clock_port_tap_${side}_delayed_$index
    lappend delays [[[[$tap findITerm A] getNet] getFirstOutput] getInst]
    estimate_parasitics -placement
  }

  # Trim
  # The last delay buffer takes the size that brings the registers nearest
  # port_lead before the mean at FF, while they stay within port_window of
  # it at SS.
  if {[llength $delays]} {
    set last [[lindex $delays end] getName]
    set best ""
    foreach cell $trim_cells {
      replace_cell $last $cell
      estimate_parasitics -placement
      set fast_offset [port_offset $pins fast]
      set cost [expr {abs($fast_offset + $port_lead)}]
      if {[port_offset $pins slow] < -$port_window} {
        set cost [expr {$cost + 1000}]
      }
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $cell $cost]
      }
    }
    replace_cell $last [lindex $best 0]
  }
  estimate_parasitics -placement
  puts [format "port tap %s: %d registers, %d delay buffers, %.1f ps from the mean at SS and %.1f ps at FF" \
    $side [llength $pins] [llength $delays] [port_offset $pins slow] [port_offset $pins fast]]
}
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
puts [format "port registers: %d taps, %d port registers behind clock gates left in their groups" \
  [llength $port_taps] $gated_leaves]
