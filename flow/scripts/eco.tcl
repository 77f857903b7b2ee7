# Timing repair on the routed database, routed again incrementally

set corners {slow fast}
source flow/scripts/load.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
source flow/scripts/clock.tcl

# Timing on the route stage's extraction
foreach corner_name $corners {
  read_spef -corner $corner_name $build/5_route.spef
}
report_corner_slack $reports/5_eco_before.txt

# Margins
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN in the environment override the
# level's, so that a trial can force a repair.
# Hold keeps 5 ps by default, because in flat timing a partition's clock
# pin sees the top's tree rather than the ideal edge of its own session.
set default_margins {setup 0 hold 5}
foreach side {setup hold} {
  if {![info exists eco_${side}_margin]} {
    set eco_${side}_margin [dict get $default_margins $side]
  }
  set env_name ECO_[string toupper $side]_MARGIN
  if {[info exists ::env($env_name)] && $::env($env_name) ne ""} {
    set eco_${side}_margin $::env($env_name)
  }
}

# Anything to fix
set repair_needed 0
foreach corner_name $corners {
  set scene [sta::find_scene $corner_name]
  if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $eco_setup_margin
      || [sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $eco_hold_margin} {
    set repair_needed 1
  }
}
set electrical_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical_violations} {
  set repair_needed 1
}

proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

if {$repair_needed} {
  puts [format "ECO: repairing to %.1f ps of setup and %.1f ps of hold" $eco_setup_margin $eco_hold_margin]

  # Cells and net pins before repair
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set net_pins [dict create]
  foreach net [$block getNets] {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set net_pins [$net getName] [lsort $pins]
  }

  remove_fillers
  set_routing_layers -signal M2-$routing_top_layer -clock M4-$routing_top_layer
  set_global_routing_layer_adjustment M2-$routing_top_layer $route_adjustment
  global_route -start_incremental
  # The global router reads the guides of the database only when asked
  # whether it has routes. Without them repair times the nets it changes on
  # empty routes and stops (RSZ-0074).
  grt::have_routes

  # Repair
  if {$electrical_violations} {
    puts "ECO: $electrical_violations slew and capacitance violations"
    repair_design
  }
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization

  # Remaining hold endpoints
  # Repair can give up on a few hold endpoints (RSZ-0064). Each of those gets
  # a delay cell of its own in front of the pin, if its setup slack can pay
  # for the cell, which costs about 45 ps at the slow corner and gives some
  # 18 ps at the fast one. The HB cells are kept out of repair and are placed
  # here by name only.
  set delay_cell HB1xp67_ASAP7_75t_R
  set delay_cell_cost 50
  set units [$block getDbUnitsPerMicron]
  set hold_cells 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set hold_pins {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      lappend hold_pins [get_property $path_end endpoint]
    }
    set inserted 0
    foreach pin [lsort -unique $hold_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set pin_name [get_full_name $pin]
      if {[get_property $pin slack_min] >= $eco_hold_margin} {
        continue
      }
      if {[get_property $pin slack_max] < $eco_setup_margin + $delay_cell_cost} {
        puts "ECO: hold at $pin_name left, too little setup slack for a delay cell"
        continue
      }
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $delay_cell -load_pins $pin \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name eco_hold_ -net_name eco_hold_net_
      incr hold_cells
      incr inserted
    }
    if {!$inserted} {
      break
    }
  }
  puts "ECO: $hold_cells delay cells on the remaining hold endpoints"

  # Placement of new and resized cells
  # Every cell that repair left alone is locked, so that legalizing the new
  # and resized cells moves no cell under existing wires.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Changed cells
  set added 0
  set resized 0
  set changed_insts [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name]} {
      incr added
      dict set changed_insts $name 1
    } elseif {[dict get $cells $name] ne $now} {
      if {[lindex [dict get $cells $name] 0] ne [lindex $now 0]} {
        incr resized
      }
      dict set changed_insts $name 1
    }
  }
  set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
  puts "ECO: $added cells added, $resized resized, $removed removed"

  # Wires of changed nets
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    set changed [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort $pins]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        set changed 1
      }
    }
    if {$changed} {
      destroy_wire $net
      incr rerouted
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "ECO: wires of $rerouted more nets removed, $unrouted nets to route"

  # Global route of the changed nets
  global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

  # Detailed route
  # After an ECO the router can stop on a pin without access point
  # (DRT-1231) on a net that repair did not touch. That net loses its wire
  # too, and the router starts again. The error carries only its number, so
  # the names are read from the router's output.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set nets {}
    foreach line [regexp -all -inline {DRT-1231[^\n]*} $output] {
      foreach word [split $line " ()"] {
        set word [string trim $word ".,:'"]
        set net [$block findNet $word]
        set slash [string last / $word]
        if {$net eq "NULL" && $slash > 0} {
          set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
          if {$inst ne "NULL" && [set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]] ne "NULL"} {
            set net [$iterm getNet]
          }
        }
        if {$net ne "NULL"} {
          lappend nets $net
        }
      }
    }
    if {$attempt >= 3 || ![llength $nets]} {
      error $message
    }
    foreach net [lsort -unique $nets] {
      puts "ECO: no access point on [$net getName], its wire is removed"
      destroy_wire $net
    }
  }
  set violations [detailed_route_num_drvs]

  # Antennas
  # Long nets that were routed again can break the antenna rules anew.
  for {set round 0} {[check_antennas -report_file $reports/5_eco_antennas.txt]} {incr round} {
    if {$round >= 3} {
      error "antenna violations after detailed routing, see $reports/5_eco_antennas.txt"
    }
    repair_antennas -iterations 5 -ratio_margin 10
    detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
  }

  # A change that does not route clean is dropped, and the routed database
  # stands as it was, with its misses left for sign-off to list. The router
  # here routes the whole die again after an ECO, and in R5 it left 169 and
  # some 790 violations in the partitions.
  if {$violations > 0} {
    write_db $build/5_eco_failed.odb
    set failure [open $reports/5_eco_failed.txt w]
    puts $failure "$violations routing violations after the ECO, see 5_eco_drc.rpt and 5_eco_failed.odb"
    puts $failure "5_eco.odb is the routed database unchanged"
    close $failure
    puts "ECO: $violations routing violations, so the change is dropped and the routed database stands"
    file copy -force $build/5_route.odb $build/5_eco.odb
    file copy -force $build/5_route.def $build/5_eco.def
    file copy -force $build/5_route.spef $build/5_eco.spef
    exit 0
  }
  if {![design_is_routed -verbose]} {
    error "some nets are not routed"
  }
  global_connect

  # Database before extraction, which drops the router's patches
  write_db $build/5_eco.odb
  write_def $build/5_eco.def

  # Timing on extracted parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/5_eco.spef
  foreach corner_name $corners {
    read_spef -corner $corner_name $build/5_eco.spef
  }
} else {
  puts "ECO: nothing to fix"
  write_db $build/5_eco.odb
  write_def $build/5_eco.def
  file copy -force $build/5_route.spef $build/5_eco.spef
}

# Reports
report_corner_slack $reports/5_eco_after.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/5_eco_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/5_eco_hold_paths.txt
utl::redirectFileBegin $reports/5_eco_cells.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd
