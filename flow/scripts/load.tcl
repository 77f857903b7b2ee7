# Views, settings and timing setup shared by the OpenROAD stages

source flow/scripts/kit.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
set build_root $::env(BUILD_ROOT)
source flow/levels/$level.tcl
set_thread_count $::env(THREADS)

# One corner a session, the slow one unless named, except in the stages from
# the clock tree on, which set corners to {slow fast} before sourcing this
# file. Cell Liberty goes first, so that the SDC is read in ps and fF. The
# macros have only a typical view, which serves every corner.
set corner slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corner $::env(CORNER)
}
if {![info exists corners]} {
  set corners [list $corner]
}
source $platform_dir/liberty_suppressions.tcl
set corner_args {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  # The FF views split the XOR, XNOR and half-adder arcs by sense where SS
  # does not, and STA warns on each arc (STA-1111). The macros' one view is
  # read for each corner and warned about the second time (STA-1140).
  suppress_message STA 1111
  suppress_message STA 1140
}
foreach corner_name $corners {
  if {[llength $corners] > 1} {
    set corner_args [list -corner $corner_name]
  }
  foreach lib [cell_libs $corner_name] {
    read_liberty {*}$corner_args $lib
  }
  foreach macro $macro_cells {
    read_liberty {*}$corner_args $lib_dir/$macro.lib
  }
  foreach partition $partitions {
    read_liberty {*}$corner_args $build_root/$partition/views/${partition}_$corner_name.lib
  }
}

proc load_views {} {
  global tech_lef cell_lefs platform_dir macro_cells partitions build_root
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_cells {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach partition $partitions {
    read_lef $build_root/$partition/views/$partition.lef
  }
}

# Clock figures that a partition's slow timing view keeps on its clk pin:
# the mean arrival at its port registers, at all its registers, and their
# count
proc partition_clock {partition} {
  global build_root
  set view $build_root/$partition/views/${partition}_slow.lib
  if {![regexp {port_register_mean ([-0-9.]+), register_mean ([-0-9.]+), registers ([0-9]+)} \
        [exec cat $view] -> port mean count]} {
    error "$view gives no register arrivals on its clk pin"
  }
  return [list $port $mean $count]
}

# Clock pins of the level's own registers
proc register_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend pins [string map {[ \[ ] \]} [$inst getName]]/CLK
    }
  }
  return $pins
}

# Mean clock arrival over the registers of every level, less that of the
# top's own registers. A partition's registers arrive at its view's mean
# after its clk pin, and the command given returns the pin's arrival less
# the top's mean for an instance and its view's port register mean.
proc flat_offset {pin_offset} {
  global partitions
  set registers [llength [register_clock_pins]]
  set weighted 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $partitions} {
      lassign [partition_clock $master] port mean count
      set weighted [expr {$weighted + $count * ([{*}$pin_offset $inst $port] + $mean)}]
      incr registers $count
    }
  }
  return [expr {$weighted / $registers}]
}

# Margin of the top's inputs against flat timing
# Flat timing counts the top's port budgets from the mean clock arrival at
# every level's registers, and the top's own sign-off from the top's own.
# Before the tree we estimate the difference from the partitions' views,
# with the top's registers level with the partitions' port registers as
# the spine builds them. The clock tree stage measures it and keeps it in
# the database for the later stages.
proc flat_margin {} {
  set kept [odb::dbDoubleProperty_find [ord::get_db_block] flat_margin]
  if {$kept ne "NULL"} {
    return [$kept getValue]
  }
  return [flat_offset {apply {{inst port} {expr {-$port}}}}]
}

# Reads the flow SDC and stops on any warning, such as a name that matches nothing.
proc read_constraints {} {
  global level partitions
  if {[llength $partitions]} {
    set ::flat_margin [flat_margin]
    puts [format "Flat margin of the inputs: %.1f ps" $::flat_margin]
  }
  utl::teeStringBegin
  read_sdc constraints/$level/flow.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $messages warning]} {
    error "constraints/$level/flow.sdc: $warning"
  }
  set_max_fanout $::max_fanout [current_design]
}

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. A stage therefore reads the SDC again
# once its parasitics are in, and then the parasitics again, because the
# SDC's port loads are timed wrongly until they are. Read before any
# parasitics, the SDC took one of the tile's port registers, 37 ps early at
# SS, for the reference, and the route stage's repair then missed 31 ps on an
# output (R9).
proc read_constraints_again {spef} {
  global corners
  read_constraints
  if {$spef eq ""} {
    estimate_parasitics -global_routing
    return
  }
  foreach corner_name $corners {
    read_spef -corner $corner_name $spef
  }
}

proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The platform has no resistance on M8 and M9, which the grid above M6 needs.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # Clock nets are estimated on M5 at 19 ohm/um, against the platform's 51.
  set_wire_rc -clock -layer M5
}

# Setup and hold slack of every corner of the session, in ps
proc report_corner_slack {file_name} {
  global corners
  set report [open $file_name w]
  puts $report [format "%-8s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner_name $corners {
    set scene [sta::find_scene $corner_name]
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $report [format "%-8s %10.2f %10.2f %10.2f %10.2f" $corner_name {*}$values]
  }
  close $report
  puts [exec cat $file_name]
}

# A level's own step within a stage, where its file defines one, such as
# pdn_level_hook. It runs at global scope, with the stage's variables.
proc level_hook {stage} {
  if {[info procs ${stage}_level_hook] ne ""} {
    uplevel #0 ${stage}_level_hook
  }
}
