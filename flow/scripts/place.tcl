# Placement, scan stitching and repair

source flow/scripts/load.tcl
read_db $build/2_2_pdn.odb
read_constraints
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
source flow/scripts/scan_stitch.tcl

# Port buffers
# Every port meets a buffer first. They go in after the chains are stitched,
# because the stitching takes over the buffer that drives each scan_out.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# Repair and legalization
estimate_parasitics -placement
repair_design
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
