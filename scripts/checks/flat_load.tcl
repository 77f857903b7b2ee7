# Flat OpenSTA session of srp_top from every level's signed-off netlist and parasitics

source flow/scripts/kit.tcl
# Known warnings of the kit, as the flow silences them: a timing group on an
# output pin (1212), XOR and half-adder arcs that the FF views split by sense
# (1111), and the memories' one view read for each corner (1140).
suppress_msg 1212 1111 1140

# The configuration: the sign-off runs are SIGNOFF_DIR/<level><SIGNOFF_VARIANT>
# (srp_top, or srp_top-lanes4 for LANES=4), and the merged parasitics go to
# BUILD_ROOT/checks.
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set variant [expr {[info exists ::env(SIGNOFF_VARIANT)] ? $::env(SIGNOFF_VARIANT) : ""}]
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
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
  global signoff_dir variant flat_levels flat_corners
  foreach level $flat_levels {
    set files [list $signoff_dir/$level$variant/layout/final.v]
    foreach {corner tag} $flat_corners {
      lappend files $signoff_dir/$level$variant/parasitics/$tag.spef
    }
    foreach file $files {
      if {![file exists $file]} {
        flat_fail "$file not built yet"
      }
    }
  }
}

# One SPEF a corner for the whole hierarchy, merged from every level's, since
# each read_spef -path would replace the one before
proc flat_parasitics {corner_tag} {
  global signoff_dir variant build_root partition_instances
  set merged $build_root/checks/flat/$corner_tag.spef
  set sources [list $signoff_dir/srp_top$variant/parasitics/$corner_tag.spef]
  set pairs {}
  dict for {level instances} $partition_instances {
    foreach instance $instances {
      lappend sources $signoff_dir/$level$variant/parasitics/$corner_tag.spef
      lappend pairs $instance=$signoff_dir/$level$variant/parasitics/$corner_tag.spef
    }
  }
  set stale [expr {![file exists $merged]}]
  foreach source $sources {
    if {!$stale && [file mtime $source] > [file mtime $merged]} {
      set stale 1
    }
  }
  if {$stale} {
    file mkdir [file dirname $merged]
    if {[catch {exec python3 scripts/checks/merge_spef.py $merged.new [lindex $sources 0] {*}$pairs} message]} {
      flat_fail "merging the $corner_tag parasitics: $message"
    }
    file rename -force $merged.new $merged
  }
  return $merged
}

proc read_all_parasitics {} {
  global flat_corners
  foreach {corner tag} $flat_corners {
    read_spef -corner $corner [flat_parasitics $tag]
  }
}

# Every net but the tree's dummy loads must carry parasitics. The only others
# allowed are the nets on tile 3's east outputs, which lead nowhere.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set lines [split [sta::redirect_string_end] "\n"]
  if {![llength [lsearch -all -regexp $lines {^Found [0-9]+ unannotated drivers}]]} {
    flat_fail "report_parasitic_annotation gave no count"
  }
  set missing [lsearch -all -inline -regexp -not $lines {^\s*((u_[a-z0-9]+/)?clkload[0-9]+/Y|u_tile3/output[0-9]+/Y|Found .*)?\s*$}]
  if {[llength $missing]} {
    flat_fail "[llength $missing] drivers have no parasitics, [string trim [lindex $missing 0]] first"
  }
}

# Cell libraries of a corner, with the clock gates opened by their test enable
# The kit gives each ICG's CLK to GCLK fall arc the condition
# "(ENA) + (!ENA * SE)". With SE held at 1 in shift, OpenSTA then passes no
# clock edge through the gate and every gated register is unclocked. The
# sequential libraries are read from a copy without that condition, which
# changes nothing while SE is 0.
proc flat_cell_libs {corner} {
  global build_root
  set pattern {(timing_type : combinational_fall;)\s*\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
  set files {}
  foreach lib [cell_libs $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set file [open $lib]
      set text [read $file]
      close $file
      if {![regsub -all $pattern $text {\1} text]} {
        flat_fail "$lib has no clock gate arc on the test enable"
      }
      set lib $build_root/checks/flat/lib/[file tail $lib]
      file mkdir [file dirname $lib]
      set file [open $lib w]
      puts -nonewline $file $text
      close $file
    }
    lappend files $lib
  }
  return $files
}

proc flat_load {mode} {
  global signoff_dir variant flat_levels partition_instances flat_corners memory_libs lib_dir
  flat_inputs

  # Views of both corners. The memories have only a typical view.
  define_corners {*}[dict keys $flat_corners]
  foreach corner [dict keys $flat_corners] {
    foreach lib [flat_cell_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach memory $memory_libs {
      read_liberty -corner $corner $lib_dir/$memory.lib
    }
  }

  foreach level $flat_levels {
    read_verilog $signoff_dir/$level$variant/layout/final.v
  }
  link_design srp_top

  # Parasitics before the SDC, since its port budgets count from the mean
  # clock arrival at the registers, which the SDC measures as it is read
  read_all_parasitics

  # The top's SDC derates only its own memory by 10%. The partitions' SDCs
  # do the same for theirs, which a flat session must repeat.
  set ::clock_tree_built 1
  read_sdc constraints/srp_top/$mode.sdc
  foreach memory {fakeram_256x128 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
  }

  # The SDC's output loads are timed right only once the SPEF is read again.
  read_all_parasitics
  check_annotation
}
