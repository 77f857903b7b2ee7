# Flat OpenSTA session of srp_top from every level's signed-off netlist and parasitics

source flow/scripts/kit.tcl
# Known warnings of the kit, as the flow silences them: a timing group on an
# output pin (1212), XOR and half-adder arcs that the FF views split by sense
# (1111), and the memories' one view read for each corner (1140).
suppress_msg 1212 1111 1140

set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set flat_levels {srp_tile srp_cond srp_top}
set partition_instances {srp_cond {u_cond} srp_tile {u_tile0 u_tile1 u_tile2 u_tile3}}
set flat_corners {slow SS fast FF}
set memory_libs {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

proc flat_fail {text} {
  global check_name
  puts "$check_name: FAIL $text"
  exit 1
}

# Every level's final netlist and SPEF, as the sign-off runs leave them
proc flat_inputs {} {
  global signoff_dir flat_levels flat_corners
  foreach level $flat_levels {
    set files [list $signoff_dir/$level/layout/final.v]
    foreach {corner tag} $flat_corners {
      lappend files $signoff_dir/$level/parasitics/$tag.spef
    }
    foreach file $files {
      if {![file exists $file]} {
        flat_fail "$file not built yet"
      }
    }
  }
}

# The timer takes the hierarchy divider from the SPEF header.
proc read_parasitics {corner file args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef -corner $corner {*}$args $file
  sta::set_path_divider /
}

proc flat_load {mode} {
  global signoff_dir flat_levels partition_instances flat_corners memory_libs lib_dir
  flat_inputs

  # Views of both corners. The memories have only a typical view.
  define_corners {*}[dict keys $flat_corners]
  foreach corner [dict keys $flat_corners] {
    foreach lib [cell_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach memory $memory_libs {
      read_liberty -corner $corner $lib_dir/$memory.lib
    }
  }

  foreach level $flat_levels {
    read_verilog $signoff_dir/$level/layout/final.v
  }
  link_design srp_top

  # The top's SDC derates only its own memory by 10%. The partitions' SDCs
  # do the same for theirs, which a flat session must repeat.
  set ::clock_tree_built 1
  read_sdc constraints/srp_top/$mode.sdc
  foreach memory {fakeram_256x128 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
  }

  # Parasitics after the SDC, so that its loads are timed with them
  foreach {corner tag} $flat_corners {
    read_parasitics $corner $signoff_dir/srp_top/parasitics/$tag.spef
    dict for {level instances} $partition_instances {
      foreach instance $instances {
        read_parasitics $corner $signoff_dir/$level/parasitics/$tag.spef -path $instance
      }
    }
  }
}
