# Placement, scan stitching and repair

source flow/scripts/load.tcl
read_db $build/2_2_pdn.odb
read_constraints
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Port registers
# Every register that captures an input port or drives an output port stands
# next to its pin, so that each path across a channel is register to register
# with wire only. A register found from both sides stays at its input pin.
# They are held in place through global placement and legalized after it.
source flow/scripts/port_registers.tcl
set port_registers [port_register_pairs $block]

# Each register takes the free site nearest its pin, so registers of
# neighbouring pins pack into a few columns at the edge.
set units [$block getDbUnitsPerMicron]
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set edge_gap [expr {2 * $units}]
set held {}
foreach entry $port_registers {
  lassign $entry inst pin_x pin_y
  set width [[$inst getMaster] getWidth]
  set best ""
  dict for {y row_segments} $segments {
    set dy [expr {abs($y + $row_height / 2 - $pin_y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    # The row's outermost segment on the pin's side
    set segment [lindex [lsort -integer -index 0 $row_segments] 0]
    set step $site_width
    set x [expr {[lindex $segment 0] + $edge_gap}]
    if {abs($pin_x - [lindex $segment 0]) > abs($pin_x - [lindex [lsort -integer -index 1 $row_segments] end 1])} {
      set segment [lindex [lsort -integer -index 1 $row_segments] end]
      set step [expr {-$site_width}]
      set x [expr {[lindex $segment 1] - $edge_gap - $width}]
    }
    lassign $segment left_end right_end orient
    set x [expr {$left_end + (($x - $left_end) / $site_width) * $site_width}]
    set clash 1
    for {set tries 0} {$tries < 400 && $x >= $left_end && $x + $width <= $right_end} {incr tries} {
      set clash 0
      foreach span [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}] {
        lassign $span left right
        if {$x < $right && $left < $x + $width} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        break
      }
      incr x $step
    }
    set cost [expr {$dy + abs($x - $pin_x)}]
    if {!$clash && ($best eq "" || $cost < [lindex $best 0])} {
      set best [list $cost $x $y $orient]
    }
  }
  if {$best eq ""} {
    error "no free site next to the pin of [$inst getName]"
  }
  lassign $best cost x y orient
  dict lappend occupied $y [list $x [expr {$x + $width}]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
puts "[llength $held] port registers placed next to their pins"

# Global placement
global_placement -timing_driven -routability_driven -density $place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Scan chains
source flow/scripts/scan_stitch.tcl

# Port buffers
# Every port meets a buffer first. They go in after the chains are stitched,
# because the stitching takes over the buffer that drives each scan_out.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# Repair and legalization
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement -max_displacement $max_displacement
level_hook place
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement -max_displacement $max_displacement
optimize_mirroring
global_connect

# Timing at the slow corner, every mode at once
estimate_parasitics -placement
set reports $build/reports
utl::teeFileBegin $reports/3_place_timing.txt
report_worst_slack -max
report_tns
utl::teeFileEnd
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
utl::redirectFileBegin $reports/3_place_cells.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd

# Checks
# Any of these stops the stage: an unconstrained endpoint, an illegal
# placement, a macro off the grid or outside the core, or a cell without supply.
set problems {}

utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: There (is|are) ([0-9]+)} $line -> verb count] && $count > 0} {
    lappend problems "check_setup: $line"
  }
}

if {[catch {check_placement -verbose} message]} {
  lappend problems "check_placement: $message"
}

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro [$inst getName] lies outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend problems "macro [$inst getName] is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    lappend problems "macro [$inst getName] is not fixed"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

if {[llength $problems]} {
  foreach problem [lrange $problems 0 49] {
    puts "Problem: $problem"
  }
  error "[llength $problems] problems after placement"
}

write_db $build/3_place.odb

# Functional mode
read_sdc constraints/$level/func.sdc
utl::teeFileBegin $reports/3_place_func.txt
report_worst_slack -max
report_tns
utl::teeFileEnd
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/3_place_paths.txt
