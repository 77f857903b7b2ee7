# Views, settings and timing setup shared by the OpenROAD stages

source flow/scripts/kit.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source flow/levels/$level.tcl
set_thread_count $::env(THREADS)

# One corner a session, the slow one unless named. Cell Liberty goes first,
# so that the SDC is read in ps and fF.
set corner slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corner $::env(CORNER)
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
foreach macro $macro_cells {
  read_liberty $lib_dir/$macro.lib
}
foreach partition $partitions {
  read_liberty build/$partition/views/${partition}_$corner.lib
}

proc load_views {} {
  global tech_lef cell_lefs platform_dir macro_cells partitions
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_cells {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach partition $partitions {
    read_lef build/$partition/views/$partition.lef
  }
}

# Reads the flow SDC and stops on any warning, such as a name that matches nothing.
proc read_constraints {} {
  global level
  utl::teeStringBegin
  read_sdc constraints/$level/flow.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $messages warning]} {
    error "constraints/$level/flow.sdc: $warning"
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
