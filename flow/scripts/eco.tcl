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
read_constraints_again $build/5_route.spef

# Flat margin of the top's inputs, measured again on the extracted tree
# The estimate of the clock tree stage was 15.3 ps on R16's top, where flat
# timing then counted the inputs from a reference 30.6 ps after the top's own
# mean and missed setup by 2.6 ps on out_ready. The SDC is read again with
# the margin measured here, so that repair sees what flat timing will.
if {[llength $partitions]} {
  set own_mean [mean_arrival [register_clock_pins] slow]
  set extracted_margin [flat_offset [list apply {{own_mean inst port} {
    expr {[clock_arrival [$inst getName]/clk slow] - $own_mean}
  }} $own_mean]]
  puts [format "Flat margin: %.1f ps from the tree, %.1f ps extracted (top %.1f ps at SS)" \
    [flat_margin] $extracted_margin $own_mean]
  [odb::dbDoubleProperty_find $block flat_margin] setValue [expr {max(0.0, $extracted_margin)}]
  read_constraints_again $build/5_route.spef
}
report_corner_slack $reports/5_eco_before.txt

# Margins
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN in the environment override the
# level's, so that a trial can force a repair.
# Hold keeps 8 ps by default, because in flat timing a partition's clock
# pin sees the top's tree rather than the ideal edge of its own session.
# Setup keeps 10 ps, because the slack extracted after the ECO came in 2.5 to
# 3 ps under what repair had estimated on R5's routed tile.
set default_margins {setup 10 hold 8}
foreach side {setup hold} {
  if {![info exists eco_${side}_margin]} {
    set eco_${side}_margin [dict get $default_margins $side]
  }
  set env_name ECO_[string toupper $side]_MARGIN
  if {[info exists ::env($env_name)] && $::env($env_name) ne ""} {
    set eco_${side}_margin $::env($env_name)
  }
}

# Threshold voltage swaps
# A cell swapped to a faster flavour in place keeps every pin shape and needs
# no routing, while timing repair strips the wires of every net that it
# touches. On R10's conditioner repair swapped 14 cells, routed their 23 nets
# again, and sign-off found 8 spacing violations on those nets that the
# router's checker did not show. Setup misses are therefore first mended by
# swaps along each failing path, through the database, which keeps the
# wires. A round of swaps that costs hold below the margin is taken back.
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG)} $name] || [string match *clock* [$inst getName]]
      || ![regexp {^(.*)_(R|L)$} $name -> base flavour]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${base}_[dict get {R L L SL} $flavour]]
  return [expr {$faster eq "NULL" ? "" : $faster}]
}

set fast_scene [sta::find_scene fast]
set hold_floor [expr {min($eco_hold_margin, [sta::time_sta_ui [sta::worst_slack_scene $fast_scene min]])}]
set swaps 0
for {set round 0} {$round < 10} {incr round} {
  set changes [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $eco_setup_margin \
      -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} {
        continue
      }
      set master [faster_master $inst]
      if {$master ne "" && ![dict exists $changes [$inst getName]]} {
        dict set changes [$inst getName] [list $inst [$inst getMaster] $master]
      }
    }
  }
  if {![dict size $changes]} {
    break
  }
  dict for {name change} $changes {
    [lindex $change 0] swapMaster [lindex $change 2]
  }
  if {[sta::time_sta_ui [sta::worst_slack_scene $fast_scene min]] < $hold_floor} {
    dict for {name change} $changes {
      [lindex $change 0] swapMaster [lindex $change 1]
    }
    break
  }
  incr swaps [dict size $changes]
}
puts "ECO: $swaps cells swapped to faster threshold voltages in place"
report_corner_slack $reports/5_eco_swapped.txt

# Slew and capacitance misses
# The driver of a net over its limit is first swapped to a faster flavour in
# place as well. On R16's top a BUFx3 in LVT drove 169 um of wire to the
# east region with 327 ps at its far pin, over the 320 ps limit, and the
# repair that would have buffered it was dropped for a checker marker.
proc limit_violators {check} {
  utl::redirectStringBegin
  report_check_types $check -violators
  set text [utl::redirectStringEnd]
  return [lmap {match pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin
  }]
}

set changes [dict create]
foreach check {-max_slew -max_capacitance} {
  foreach pin_name [limit_violators $check] {
    set pin [get_pins -quiet [string map {[ \[ ] \]} $pin_name]]
    if {$pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    set inst [[[$iterm getNet] getFirstOutput] getInst]
    set master [faster_master $inst]
    if {$master ne "" && ![dict exists $changes [$inst getName]]} {
      dict set changes [$inst getName] [list $inst [$inst getMaster] $master]
    }
  }
}
dict for {name change} $changes {
  [lindex $change 0] swapMaster [lindex $change 2]
}
if {[dict size $changes] && [sta::time_sta_ui [sta::worst_slack_scene $fast_scene min]] < $hold_floor} {
  dict for {name change} $changes {
    [lindex $change 0] swapMaster [lindex $change 1]
  }
  set changes [dict create]
}
puts "ECO: [dict size $changes] drivers of nets over a slew or capacitance limit swapped in place"
incr swaps [dict size $changes]

# The swaps stand on their own, and a repair below that is dropped falls
# back to them.
set fallback 5_route
if {$swaps} {
  set fallback 5_eco_swapped
  write_db $build/$fallback.odb
  write_def $build/$fallback.def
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

source flow/scripts/held_route.tcl

# A change that does not route clean, or a repair that stops, is dropped,
# and the routed database with the swaps alone stands, with its misses left
# for sign-off to list. The swaps moved no wire, so the route stage's
# extraction still serves.
proc drop_change {failure} {
  global build reports fallback
  write_db $build/5_eco_failed.odb
  set report [open $reports/5_eco_failed.txt w]
  puts $report $failure
  puts $report "5_eco_failed.odb holds the change, 5_eco.odb is $fallback.odb"
  close $report
  puts "ECO: $failure"
  puts "ECO: the change is dropped and $fallback.odb stands"
  file copy -force $build/$fallback.odb $build/5_eco.odb
  file copy -force $build/$fallback.def $build/5_eco.def
  file copy -force $build/5_route.spef $build/5_eco.spef
  # The copies keep their source's date, which make would take for an
  # out-of-date stage.
  foreach name {5_eco.odb 5_eco.def 5_eco.spef} {
    file mtime $build/$name [clock seconds]
  }
  exit 0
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
  # Design repair keeps the wire-load estimate on a routed database unless
  # told otherwise (EST-0027), and then buffers with no wires at all. It
  # estimates the nets it changes as placed, because their global routes
  # from the database can miss a pin (RSZ-0074). Timing repair switches to
  # routed parasitics by itself.
  est::set_parasitics_src placement
  if {$electrical_violations} {
    puts "ECO: $electrical_violations slew and capacitance violations"
    repair_design
  }
  # Timing repair stopped when it took a hold buffer off an input path
  # (GRT-0703 on both R8 partitions and on R9's conditioner): the merged
  # net's global route from the database misses the other net's pins. Repair
  # here therefore removes no buffer. On R9's conditioner it then met setup
  # on the input paths by swapping 83 cells to faster threshold voltages.
  if {[catch {
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -skip_buffer_removal
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
  } message]} {
    drop_change "timing repair stopped: $message"
  }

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
  # A swap between threshold voltage flavours in place keeps every shape of
  # the cell's pins, so the nets on it keep their wires. On R9's conditioner
  # the ECO swapped 83 cells and routed their 158 nets again, and one of
  # them came out with a spacing marker that dropped the change.
  set added 0
  set resized 0
  set swapped 0
  set changed_insts [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name]} {
      incr added
      dict set changed_insts $name 1
    } elseif {[dict get $cells $name] ne $now} {
      set before [dict get $cells $name]
      if {[lrange $before 1 end] eq [lrange $now 1 end]
          && [regsub {_(R|L|SL)$} [lindex $before 0] {}] eq [regsub {_(R|L|SL)$} [lindex $now 0] {}]} {
        incr swapped
        continue
      }
      if {[lindex $before 0] ne [lindex $now 0]} {
        incr resized
      }
      dict set changed_insts $name 1
    }
  }
  set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
  puts "ECO: $added cells added, $resized resized, $swapped swapped in place, $removed removed"

  # Changed nets
  set routed_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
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
    # Repair also strips the wires of nets that it touches and then leaves
    # as they were, such as a cell resized and sized back.
    if {$changed || ([$net getWire] eq "NULL" && [llength $pins] > 1)} {
      destroy_wire $net
      lappend routed_nets $net
    }
  }
  set changed_nets [llength $routed_nets]

  # Global route of the changed nets
  global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

  # Areas around the changed cells
  # A held wire cannot move, so a net with a wire on M1 to M3 within 0.1 um
  # of a changed cell is routed again as well, to leave the cell's pins room
  # for their access. The areas are binned by 2 um for the search.
  set margin [expr {round(0.1 * $units)}]
  set bin_size [expr {2 * $units}]
  set areas [dict create]
  foreach name [dict keys $changed_insts] {
    set box [[$block findInst $name] getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $area x1 y1 x2 y2
    for {set bin_x [expr {$x1 / $bin_size}]} {$bin_x <= $x2 / $bin_size} {incr bin_x} {
      for {set bin_y [expr {$y1 / $bin_size}]} {$bin_y <= $y2 / $bin_size} {incr bin_y} {
        dict lappend areas $bin_x,$bin_y $area
      }
    }
  }

  # Nets near the changed cells
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || ![dict size $areas]} {
      continue
    }
    set near 0
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {!$near && [$paths getNextPath $path]} {
      while {!$near && [$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set routing_level [[$via getBottomLayer] getRoutingLevel]
        } else {
          set routing_level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$routing_level > 3} {
          continue
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        for {set bin_x [expr {$x1 / $bin_size}]} {$bin_x <= $x2 / $bin_size} {incr bin_x} {
          for {set bin_y [expr {$y1 / $bin_size}]} {$bin_y <= $y2 / $bin_size} {incr bin_y} {
            if {![dict exists $areas $bin_x,$bin_y]} {
              continue
            }
            foreach area [dict get $areas $bin_x,$bin_y] {
              lassign $area area_x1 area_y1 area_x2 area_y2
              if {$x1 < $area_x2 && $area_x1 < $x2 && $y1 < $area_y2 && $area_y1 < $y2} {
                set near 1
              }
            }
          }
        }
      }
    }
    if {$near} {
      destroy_wire $net
      lappend routed_nets $net
    }
  }
  set nearby_nets [expr {[llength $routed_nets] - $changed_nets}]
  puts "ECO: $changed_nets changed nets and $nearby_nets nets near changed cells to route"

  # Markers of the router's checker on a database, each as its nets' names
  # The router treats the held wires as fixed special wiring and does not
  # count its spacing to them. On R7 every marker of sign-off's routing check
  # (37 on the tile, 196 of 203 on the conditioner) touched a net that the
  # ECO had routed, against none after the route stage. The router's checker
  # therefore runs again on the whole result, in a session of its own: run in
  # this one it still saw the held wires as special and found no marker on
  # R10's tile, where sign-off found 38 violations, each on a net that the
  # ECO had routed, and a session of its own found them.
  proc checker_markers {database} {
    global reports
    set ::env(CHECK_DATABASE) $database
    set ::env(CHECK_REPORT) $reports/5_eco_check.rpt
    file delete $reports/5_eco_check.rpt
    if {[catch {exec openroad -no_init -exit -threads $::env(THREADS) flow/scripts/eco_check.tcl \
        > $reports/5_eco_check.log 2>@1} message] || ![file exists $reports/5_eco_check.rpt]} {
      drop_change "the router's checker did not run on the result, see 5_eco_check.log"
    }
    return [lmap {match sources} [regexp -all -inline {srcs: ([^\n]*)} [exec cat $reports/5_eco_check.rpt]] {
      lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}
    }]
  }

  # Markers that touch a net of the list, each as its nets' names
  proc touching {markers names} {
    set found {}
    foreach marker $markers {
      foreach name $marker {
        if {$name in $names} {
          lappend found $marker
          break
        }
      }
    }
    return $found
  }

  # Routing
  # A marker on a net that the ECO routed fails the change. Where the first
  # route leaves one, the nets of every such marker, its held neighbour too,
  # lose their wires and are routed again in a session of its own, up to
  # three times. On R16's conditioner the first route left 21 markers and
  # the next 3. Rerouted in this session, the neighbour stopped the router
  # on its guides (DRT-0218 on R16's tile, where the first route had left
  # one corner spacing marker), and so did a whole new global and detailed
  # route.
  set routed_names [lmap net $routed_nets {$net getName}]
  lassign [route_unwired_nets $reports] route_failed message output violations
  write_db $build/5_eco_check.odb
  set marked [touching [checker_markers $build/5_eco_check.odb] $routed_names]
  puts "ECO: [llength $marked] checker markers on routed nets"
  set second_route 0
  set round_database $build/5_eco_check.odb
  for {set round 2} {$round <= 4 && !$route_failed && $violations == 0 && [llength $marked]} {incr round} {
    set second_route 1
    set names [lsort -unique [concat {*}$marked]]
    set listing [open $reports/5_eco_round${round}_nets.txt w]
    puts $listing [join $names \n]
    close $listing
    set ::env(ECO_DATABASE) $round_database
    set ::env(ECO_NETS) $reports/5_eco_round${round}_nets.txt
    set ::env(ECO_OUTPUT) $build/5_eco_round$round
    set route_failed [catch {exec openroad -no_init -exit -threads $::env(THREADS) flow/scripts/eco_route.tcl \
        > $reports/5_eco_round$round.log 2>@1} message]
    set output [exec cat $reports/5_eco_round$round.log]
    set violations 0
    regexp {ECO second route: ([0-9]+) violations} $output -> violations
    if {$route_failed || $violations > 0} {
      break
    }
    lappend routed_names {*}$names
    set round_database $build/5_eco_round$round.odb
    set marked [touching [checker_markers $round_database] $routed_names]
    puts "ECO: [llength $marked] checker markers on routed nets after round $round"
  }
  if {$second_route && !$route_failed && $violations == 0 && ![llength $marked]} {
    foreach extension {odb def spef} {
      file rename -force [file rootname $round_database].$extension $build/5_eco.$extension
    }
  }
  foreach name [glob -nocomplain $build/5_eco_round*.odb $build/5_eco_round*.def $build/5_eco_round*.spef] {
    file delete $name
  }
  file delete $build/5_eco_check.odb
  set eco_markers [llength $marked]
  set listing [open $reports/5_eco_nets.txt w]
  puts $listing [join $routed_names \n]
  close $listing

  # Outcome
  set failure ""
  if {$route_failed} {
    set failure "detailed route stopped: $message"
    foreach line [regexp -all -inline {\[ERROR [^\n]*} $output] {
      append failure "\n$line"
    }
  } elseif {$violations > 0} {
    set failure "$violations routing violations after the ECO, see 5_eco_drc.rpt"
  } elseif {$eco_markers > 0} {
    set failure "$eco_markers checker markers on routed nets after the ECO, see 5_eco_check.rpt"
  } elseif {!$second_route && [check_antennas -report_file $reports/5_eco_antennas.txt]} {
    set failure "antenna violations after the ECO, see 5_eco_antennas.txt"
  } elseif {!$second_route && ![design_is_routed -verbose]} {
    set failure "nets left unrouted after the ECO"
  }

  # A change that does not route clean is dropped, and the routed database
  # stands as it was, with its misses left for sign-off to list.
  if {$failure ne ""} {
    drop_change $failure
  }
  file delete $reports/5_eco_failed.txt

  # The second route's session wrote the database, its DEF and SPEF, and the
  # finish stage times them.
  if {$second_route} {
    foreach name {5_eco_after.txt 5_eco_paths.txt 5_eco_hold_paths.txt 5_eco_cells.txt} {
      file delete $reports/$name
    }
    puts "ECO: 5_eco.odb is the second route's, timed in the finish stage"
    exit 0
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
  read_constraints_again $build/5_eco.spef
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
