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
# is late and gains delay buffers while it is early. The lead is held at the
# fast corner, where the memories' hold binds.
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

# Moves a memory's chain of clock buffers until its lead is within the
# tolerance: up the tree, or off a delay buffer, while the memory is late,
# and a delay buffer more while it is early. Returns the chain's first buffer.
proc adjust_memory_clock {name registers first location} {
  global block memory_tap_buffer memory_clock_lead memory_clock_tolerance
  for {set round 0} {$round < 16} {incr round} {
    set lead [memory_lead $name $registers fast]
    puts [format "%s: lead %.1f ps at the fast corner" $name $lead]
    set input [[$block findInst $first] findITerm A]
    if {$lead < $memory_clock_lead - $memory_clock_tolerance} {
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
      } elseif {[string match ${name}_clock_delay* $first]} {
        set delay [$block findInst $first]
        set output [[$delay findITerm Y] getNet]
        set next [[lindex [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
        set input_net [$input getNet]
        [$next findITerm A] disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        [$next findITerm A] connect $input_net
        set first [$next getName]
      } else {
        break
      }
    } elseif {$lead > $memory_clock_lead + $memory_clock_tolerance} {
      # The delay goes in front of the memory's own buffer, where it drives
      # one input. At the memory's 25 fF pin one buffer took 35 ps of lead at
      # once, more than the tolerance allows.
      lassign [[$block findInst $first] getLocation] x y
      set units [$block getDbUnitsPerMicron]
      set first [inst_name [insert_buffer -buffer_cell $memory_tap_buffer -load_pins [get_pins $first/A] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed]]
    } else {
      break
    }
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
  dict set memory_chains $name [list [adjust_memory_clock $name $registers $first $location] $location]
}

# A second pass, because the memories that hang on the tree later load the
# nets of those before them. In the conditioner the first of four lost 21 ps
# of lead that way.
dict for {name chain} $memory_chains {
  adjust_memory_clock $name [dict get $memory_registers $name] {*}$chain
}

# Every lead is read again at the end, since a memory's buffer can share a
# net with another memory's registers.
set lead_report [open $reports/4_cts_memories.txt w]
puts $lead_report [format "%-32s %9s %9s %9s %9s %9s %7s" memory registers slow_reg slow_lead fast_reg fast_lead buffers]
set late_memories {}
dict for {name registers} $memory_registers {
  set buffers 0
  set net [[[$block findInst $name] findITerm clk] getNet]
  while {[$net getFirstOutput] ne "NULL" && [string match ${name}_clock* [[[$net getFirstOutput] getInst] getName]]} {
    incr buffers
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  set fast_lead [memory_lead $name $registers fast]
  puts $lead_report [format "%-32s %9d %9.1f %9.1f %9.1f %9.1f %7d" $name [llength $registers] \
    [mean_arrival $registers slow] [memory_lead $name $registers slow] \
    [mean_arrival $registers fast] $fast_lead $buffers]
  if {abs($fast_lead - $memory_clock_lead) > 2 * $memory_clock_tolerance} {
    lappend late_memories $name
  }
}
close $lead_report
puts [exec cat $reports/4_cts_memories.txt]
if {[llength $late_memories]} {
  error "memories off their clock lead: $late_memories"
}

# Flat margin of the top's inputs, now from the tree itself: the partitions'
# registers arrive at their clock pin's arrival plus their views' mean.
if {[llength $partitions]} {
  set own_pins {}
  set partition_sum 0.0
  set partition_count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $partitions} {
      lassign [partition_clock $master] port mean count
      set pin_arrival [clock_arrival [$inst getName]/clk slow]
      set partition_sum [expr {$partition_sum + $count * ($pin_arrival + $mean)}]
      incr partition_count $count
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      lappend own_pins [string map {[ \[ ] \]} [$inst getName]]/CLK
    }
  }
  set own_mean [mean_arrival $own_pins slow]
  set flat_mean [expr {($partition_sum + [llength $own_pins] * $own_mean) / ([llength $own_pins] + $partition_count)}]
  puts [format "Flat margin: estimate %.1f ps, with the tree %.1f ps (top %.1f ps, all levels %.1f ps at SS)" \
    [flat_margin] [expr {$flat_mean - $own_mean}] $own_mean $flat_mean]
  odb::dbDoubleProperty_create $block flat_margin [expr {max(0.0, $flat_mean - $own_mean)}]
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
