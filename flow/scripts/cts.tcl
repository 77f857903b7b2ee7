# Clock tree, memory clocks and repair at both corners

set corners {slow fast}
source flow/scripts/load.tcl
read_db $build/3_place.odb
read_constraints
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$routing_top_layer -clock M4-$routing_top_layer
set block [ord::get_db_block]
set reports $build/reports
source flow/scripts/clock.tcl

proc inst_name {sta_inst} {
  return [[sta::sta_to_db_inst $sta_inst] getName]
}

# Registers that drive a memory's inputs, through buffers and inverters
proc memory_registers {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match SDF* $master] || [string match DFF* $master]} {
        lappend registers [$cell getName]/CLK
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set net [[$cell findITerm A] getNet]
    }
  }
  return [lsort -unique $registers]
}

# Memory clock pins
# The tree builder gives the memories a tree of their own, clocked well ahead
# of the registers. Their clock pins come off the net here and are hung on
# the register tree once it is built.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_cells} {
    [$inst findITerm clk] disconnect
    lappend memories $inst
  }
}

# Tree
if {[llength $partitions]} {
  source flow/scripts/clock_spine.tcl
} else {
  source flow/scripts/clock_tree.tcl
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Memories ahead of their registers
# A memory's clock pin loads its net with 25 fF, so it hangs on the tree
# behind a buffer of its own, which then climbs the tree while the memory
# is late and gains delay buffers while it is early.
# A memory's clock comes through two buffers: its own beside the memory,
# which drives the 25 fF clock pin, and a tap buffer, which climbs the tree
# and drives the wire between them. With one buffer the wire from the tree's
# top to the tile's delay table alone took 80 ps at FF. Both are strong, and
# so are the delay buffers in front of the tap, whose small steps suit the
# tolerance.
set memory_tap_buffer BUFx12_ASAP7_75t_R

proc memory_lead {name registers corner_name} {
  return [expr {[mean_arrival $registers $corner_name] - [clock_arrival $name/clk $corner_name]}]
}

# Worst hold slack in ps at one corner of the paths that the arguments select
proc worst_hold_slack {corner_name args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -scenes $corner_name -group_path_count 1 \
                      -endpoint_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold slack of a memory's write side (its inputs) and read side (its read
# data at the capture registers) at one corner. The read side is counted
# with its allowance taken off.
proc memory_sides {name corner_name} {
  global memory_read_allowance
  set inputs [lsearch -all -inline -not -exact [get_pins -of_objects [get_cells $name] -filter "direction == input"] \
    [get_pins $name/clk]]
  set write [worst_hold_slack $corner_name -to $inputs]
  set read [worst_hold_slack $corner_name -from [get_pins $name/clk]]
  if {$write eq "" || $read eq ""} {
    error "$name has no timed write or read path at the $corner_name corner"
  }
  return [list $write [expr {$read - [dict get $memory_read_allowance $corner_name]}]]
}

# Worst write and read slack over the corners
proc memory_balance {name} {
  global corners
  set write ""
  set read ""
  foreach corner_name $corners {
    lassign [memory_sides $name $corner_name] corner_write corner_read
    set write [expr {$write eq "" ? $corner_write : min($write, $corner_write)}]
    set read [expr {$read eq "" ? $corner_read : min($read, $corner_read)}]
  }
  return [list $write $read]
}

# One step of a memory's clock: later puts a delay buffer in front, and
# earlier takes one off or, with none left, moves the chain's first buffer
# up the tree. Returns the chain's first buffer, or nothing where no step is
# left.
proc step_memory_clock {name first direction} {
  global block memory_tap_buffer
  set input [[$block findInst $first] findITerm A]
  if {$direction eq "later"} {
    # The delay goes in front of the memory's own buffer, where it drives
    # one input. At the memory's 25 fF pin one buffer took 35 ps of lead at
    # once, more than the tolerance allows.
    lassign [[$block findInst $first] getLocation] x y
    set units [$block getDbUnitsPerMicron]
    return [inst_name [insert_buffer -buffer_cell $memory_tap_buffer -load_pins [get_pins $first/A] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed]]
  }
  if {[string match ${name}_clock_delay* $first]} {
    set delay [$block findInst $first]
    set output [[$delay findITerm Y] getNet]
    set next [[lindex [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
    set input_net [$input getNet]
    [$next findITerm A] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    [$next findITerm A] connect $input_net
    return [$next getName]
  }
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    # The buffer moves beside the one whose input it now shares, so the
    # net it joins gains a short stub, not the wire to the memory. Left
    # at the memory, four of them on the clock pin's net slowed every
    # register of the conditioner by 60 ps.
    set parent [[[$driver getInst] findITerm A] getNet]
    disconnect_pin [[$input getNet] getName] $first/A
    connect_pin [$parent getName] $first/A
    [$block findInst $first] setLocation {*}[[$driver getInst] getLocation]
    return $first
  }
  return ""
}

# Moves a memory's clock until the worst hold slack of its write side and of
# its read side, over both corners, are level within the tolerance. A step
# up the tree moves the clock by 50 to 100 ps at SS, and the delay buffers
# then take it back in finer steps. Where a delay buffer overshoots, it is
# taken off again if that leaves the worse side better, and the memory
# stays there. Returns the chain's first buffer.
proc adjust_memory_clock {name first} {
  global memory_clock_tolerance
  set previous ""
  for {set round 0} {$round < 24} {incr round} {
    lassign [memory_balance $name] write read
    puts [format "%s: hold slack %.1f ps on the write side, %.1f ps on the read side" $name $write $read]
    set worst [expr {min($write, $read)}]
    if {$read < $write - $memory_clock_tolerance} {
      set direction later
    } elseif {$write < $read - $memory_clock_tolerance} {
      set direction earlier
    } else {
      break
    }
    if {$previous eq "later" && $direction eq "earlier"} {
      if {$worst < $previous_worst} {
        set first [step_memory_clock $name $first earlier]
        estimate_parasitics -placement
      }
      break
    }
    set next [step_memory_clock $name $first $direction]
    if {$next eq ""} {
      break
    }
    set first $next
    set previous $direction
    set previous_worst $worst
    estimate_parasitics -placement
  }
  return $first
}

set memory_registers {}
set memory_chains {}
foreach inst $memories {
  set name [$inst getName]
  set registers [memory_registers $inst]
  if {![llength $registers]} {
    error "no register drives the inputs of $name"
  }
  dict set memory_registers $name $registers
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set location [list [expr {double($x) / [$block getDbUnitsPerMicron] - 12}] \
    [expr {double($y) / [$block getDbUnitsPerMicron]}]]

  connect_pin [[[[$block findInst [file dirname [lindex $registers 0]]] findITerm CLK] getNet] getName] $name/clk
  estimate_parasitics -placement
  set own [inst_name [insert_buffer -buffer_cell $memory_tap_buffer -load_pins [get_pins $name/clk] \
    -location $location -buffer_name ${name}_clock_buffer -net_name ${name}_clock]]
  set first [inst_name [insert_buffer -buffer_cell $memory_tap_buffer -load_pins [get_pins $own/A] \
    -location $location -buffer_name ${name}_clock_tap -net_name ${name}_clock_wire]]
  estimate_parasitics -placement
  dict set memory_chains $name [adjust_memory_clock $name $first]
}

# A second pass, because the memories that hang on the tree later load the
# nets of those before them. In the conditioner the first of four lost 21 ps
# of lead that way.
dict for {name first} $memory_chains {
  adjust_memory_clock $name $first
}

# Lead windows
# At each corner the write side's hold slack gives the lowest lead and the
# read side's the highest, each with the hold margin kept. The stage stops
# where the windows of the two corners leave no common lead. Every window is
# read again at the end, since a memory's buffer can share a net with
# another memory's registers.
set lead_report [open $reports/4_cts_memories.txt w]
puts $lead_report [format "%-24s %9s %6s %8s %8s %8s %8s %8s %7s" memory registers corner \
  lead lowest highest write read buffers]
set closed_windows {}
dict for {name registers} $memory_registers {
  set buffers 0
  set net [[[$block findInst $name] findITerm clk] getNet]
  while {[$net getFirstOutput] ne "NULL" && [string match ${name}_clock* [[[$net getFirstOutput] getInst] getName]]} {
    incr buffers
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  foreach corner_name $corners {
    set lead [memory_lead $name $registers $corner_name]
    lassign [memory_sides $name $corner_name] write read
    puts $lead_report [format "%-24s %9d %6s %8.1f %8.1f %8.1f %8.1f %8.1f %7d" [lindex [split $name .] 0] \
      [llength $registers] $corner_name $lead [expr {$lead - $write + $hold_margin}] \
      [expr {$lead + $read - $hold_margin}] $write $read $buffers]
    if {min($write, $read) < $hold_margin} {
      lappend closed_windows "$name at $corner_name"
    }
  }
}
close $lead_report
puts [exec cat $reports/4_cts_memories.txt]
if {[llength $closed_windows]} {
  error "memory clock leads outside their windows: [join $closed_windows {, }]"
}

# Flat margin of the top's inputs, now from the tree itself: the partitions'
# registers arrive at their clock pin's arrival plus their views' mean.
if {[llength $partitions]} {
  set own_mean [mean_arrival [register_clock_pins] slow]
  set tree_margin [flat_offset [list apply {{own_mean inst port} {
    expr {[clock_arrival [$inst getName]/clk slow] - $own_mean}
  }} $own_mean]]
  puts [format "Flat margin: estimate %.1f ps, with the tree %.1f ps (top %.1f ps at SS)" \
    [flat_margin] $tree_margin $own_mean]
  odb::dbDoubleProperty_create $block flat_margin [expr {max(0.0, $tree_margin)}]
}

# Budgets against the built tree
# The SDC is read again, so that the port budgets count from the mean arrival
# at the registers, which the tree has moved.
read_constraints
estimate_parasitics -placement
report_corner_slack $reports/4_cts_before_repair.txt

# Repair
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement -max_displacement $max_displacement
optimize_mirroring
global_connect

# Reports
estimate_parasitics -placement
report_corner_slack $reports/4_cts_timing.txt
report_register_clocks $reports/4_cts_clock.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/4_cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/4_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
utl::redirectFileBegin $reports/4_cts_cells.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd

# Checks
set problems {}
if {[catch {check_placement -verbose} message]} {
  lappend problems "check_placement: $message"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach inst $memories {
  if {[[$inst findITerm clk] getNet] eq "NULL"} {
    lappend problems "[$inst getName] has no clock"
  }
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 49] {
    puts "Problem: $problem"
  }
  error "[llength $problems] problems after the clock tree"
}

write_db $build/4_cts.odb
