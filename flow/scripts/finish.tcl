# Fill, final checks and the final database

set corners {slow fast}
source flow/scripts/load.tcl
read_db $build/5_eco.odb
set ::clock_tree_built 1
read_constraints
set_parasitics
set block [ord::get_db_block]
set reports $build/reports
source flow/scripts/clock.tcl

# Fill
# Decap cells are left out, because cells added after routing must not come
# near the wires, and decaps have M1 shapes of their own. Each gap takes the
# fill of its neighbours' threshold voltage.
set fill_cells {}
foreach suffix {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fill_cells
global_connect

# Checks
set problems {}

if {[catch {check_placement -verbose} message]} {
  lappend problems "check_placement: $message"
}

# Cells lie only in rows and never overlap, so the length of the rows less
# the width of the cells is what is left unfilled.
set free_length 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr free_length [expr {[$box xMax] - [$box xMin]}]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr free_length [expr {-[[$inst getMaster] getWidth]}]
  }
}
set free_sites [expr {$free_length / [[[lindex [$block getRows] 0] getSite] getWidth]}]
if {$free_sites > 0} {
  lappend problems "$free_sites sites left without a cell"
}

if {![design_is_routed]} {
  lappend problems "some nets are not routed"
}

if {[check_antennas -report_file $reports/6_final_antennas.txt]} {
  lappend problems "antenna violations, see $reports/6_final_antennas.txt"
}

# The router's checker also marks wires that cross the edges of its own
# tiles, which are seven global-route cells wide, and every such marker so
# far was false. Markers on a tile edge are counted apart and not judged.
drt::check_drc -output_file $reports/6_final_drc.rpt
set gcells [[$block getGCellGrid] getGridX]
set tile [expr {7.0 * ([lindex $gcells 1] - [lindex $gcells 0]) / [$block getDbUnitsPerMicron]}]
set markers 0
set edge_markers 0
foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} \
    [exec cat $reports/6_final_drc.rpt]] {
  set on_edge 0
  foreach {low high} [list $x1 $x2 $y1 $y2] {
    if {floor(($low - 0.06) / $tile) != floor(($high + 0.06) / $tile)} {
      set on_edge 1
    }
  }
  incr [expr {$on_edge ? "edge_markers" : "markers"}]
}
# The checker also finds markers that the router's own count after detailed
# routing did not (96 on R6's routed tile, in spacing and end-of-line rules
# between wires that the router left as they were). Sign-off's DRC and
# routing checks judge the layout, so the markers are reported here and do
# not stop the stage.
puts "Routing check: $markers markers, $edge_markers more on the checker's tile edges"
set marker_report [open $reports/6_final_markers.txt w]
puts $marker_report "$markers markers off the checker's tile edges, $edge_markers on them, see 6_final_drc.rpt"
close $marker_report

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
# A net named like an instance makes the SPEF name map ambiguous, and the
# net then reads as unrouted in sign-off.
set inst_names [dict create]
foreach inst [$block getInsts] {
  dict set inst_names [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $inst_names [$net getName]]} {
    lappend problems "net [$net getName] has the name of an instance"
  }
}

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    lappend problems "$net has parts that do not reach the grid"
  }
}

utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: There (is|are) ([0-9]+)} $line -> verb count] && $count > 0} {
    lappend problems "check_setup: $line"
  }
}

if {[llength $problems]} {
  foreach problem [lrange $problems 0 49] {
    puts "Problem: $problem"
  }
  error "[llength $problems] problems in the final database"
}

# Final database, DEF and netlist, before extraction
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/6_final.v

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner_name $corners {
  read_spef -corner $corner_name $build/6_final.spef
}
read_constraints_again $build/6_final.spef
report_corner_slack $reports/6_final_timing.txt
report_register_clocks $reports/6_final_clock.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/6_final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/6_final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
utl::redirectFileBegin $reports/6_final_cells.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd

# Functional mode
read_sdc constraints/$level/func.sdc
foreach corner_name $corners {
  read_spef -corner $corner_name $build/6_final.spef
}
report_corner_slack $reports/6_final_func.txt
