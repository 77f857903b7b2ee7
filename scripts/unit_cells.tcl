# Cells and area by unit of one level, for example: LEVEL=srp_cond yosys -c scripts/unit_cells.tcl

yosys -import

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "srp_tile"}]
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$build_root/unit_cells"}]
file mkdir $build
source flow/scripts/kit.tcl
source flow/levels/$level.tcl

# Units by the name of their instance in the level
set units {
  srp_tile {
    samples u_samples sequencer u_sequencer generators g_generator* lanes g_lane*
    beam u_beam ring u_ring config u_config collar u_ram_delay
  }
  srp_cond {
    coefficients u_coefficients rotate u_rotate cordic u_whiten gather u_gather
    collars u_ram_b* steer u_steer
  }
  srp_top {
    reset u_reset input u_input check u_check config u_config bist u_bist
    band u_band peak u_peak collar u_ram_map report u_report
  }
}
set level_units [dict get $units $level]

# RTL, listed as the flow lists it
set folders {srp_tile {tile} srp_cond {cond} srp_top {cond tile top}}
set rtl_files [list rtl/common/srp_pkg.sv]
foreach file [lsort [glob rtl/common/*.sv]] {
  if {$file ne "rtl/common/srp_pkg.sv"} {
    lappend rtl_files $file
  }
}
set level_files {}
foreach folder [dict get $folders $level] {
  lappend level_files {*}[glob rtl/$folder/*.sv]
}
lappend rtl_files {*}[lsort $level_files]

# Views
set slow_libs [cell_libs slow]
foreach lib $slow_libs {
  read_liberty -lib $lib
}
foreach lib [lsort [glob $lib_dir/fakeram*.lib]] {
  read_liberty -lib $lib
}

set blackbox_args {}
foreach module $synth_blackboxes {
  lappend blackbox_args --blackboxed-module $module
}
# The defines of a configuration other than the default, such as SRP_LANES=4
set define_args {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend define_args -D $define
  }
}
read_slang --keep-hierarchy --top $level {*}$blackbox_args {*}$define_args {*}$rtl_files
hierarchy -check -top $level

# Only the unit instances stay apart, and everything inside a unit is
# flattened into it as the flow flattens the whole level.
dict for {unit pattern} $level_units {
  setattr -set keep_hierarchy 1 $level/c:$pattern
}

# Generic synthesis
synth -top $level -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge
splitnets
yosys rename -wire t:\$_*DFF*
opt_clean -purge

# Flops and logic, with the flow's cells and abc script
set seq_lib [lsearch -inline $slow_libs *SEQ_RVT*]
set flop_dont_use {}
foreach cell [concat $dont_use_cells DFFHQNx2* DFFHQNx3*] {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$flop_dont_use
opt
setundef -zero

set abc_dont_use {}
foreach cell [concat $dont_use_cells $slvt_dont_use] {
  lappend abc_dont_use -dont_use $cell
}
set abc_liberty {}
foreach lib $slow_libs {
  lappend abc_liberty -liberty $lib
}
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.9"
close $constraints
abc -D $abc_delay -script flow/scripts/abc.script -constr $build/abc.constr {*}$abc_liberty {*}$abc_dont_use
splitnets
opt_clean -purge

# The flow's ties and port buffers go on the level's own ports only, because
# buffers on every unit port would add cells that the flat netlist never has.
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low $level
insbuf -buf $buffer_cell A Y $level
tee -q -o $build/${level}_stat.txt stat {*}$abc_liberty

# Standard cells and area of each module, from its own section of the report
set stat [open $build/${level}_stat.txt]
set module ""
while {[gets $stat line] >= 0} {
  if {[regexp {^=== (.+) ===$} $line -> name]} {
    # The closing hierarchy section repeats every cell, so it is skipped.
    set module [expr {$name eq "design hierarchy" ? "" : $name}]
    set cells($module) 0
  } elseif {$module ne "" && [regexp {^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_\S+$} $line -> count]} {
    incr cells($module) $count
  } elseif {[regexp {Chip area for module '\\(\S+)': (\S+)} $line -> name area]} {
    set areas($name) $area
  }
}
close $stat

# Sums by unit. slang names a module below the level after its instance
# path ($level.<path>), and the level's own module is the rest.
set totals {}
foreach unit [concat [dict keys $level_units] rest] {
  dict set totals $unit {0 0.0 0}
}
foreach module [lsort [array names areas]] {
  set unit rest
  if {$module ne $level} {
    set at [string first "\$$level." $module]
    if {$at < 0} {
      error "module $module lies outside $level, so it belongs to no unit"
    }
    set path [string range $module [expr {$at + [string length $level] + 2}] end]
    set instance [lindex [split $path .] 0]
    set unit ""
    dict for {name pattern} $level_units {
      if {[string match $pattern $instance]} {
        set unit $name
        break
      }
    }
    if {$unit eq ""} {
      error "module $module was kept apart but matches no unit"
    }
  }
  lassign [dict get $totals $unit] unit_cells unit_area unit_modules
  dict set totals $unit [list [expr {$unit_cells + $cells($module)}] [expr {$unit_area + $areas($module)}] [incr unit_modules]]
}

# Table
set report [open $build/${level}_units.txt w]
set total_cells 0
set total_area 0.0
puts $report [format "%-14s %8s %11s" $level cells "area (um2)"]
dict for {unit figures} $totals {
  lassign $figures unit_cells unit_area unit_modules
  if {$unit ne "rest" && $unit_modules == 0} {
    error "unit $unit matches no instance of $level"
  }
  puts $report [format "%-14s %8d %11.1f" $unit $unit_cells $unit_area]
  incr total_cells $unit_cells
  set total_area [expr {$total_area + $unit_area}]
}
puts $report [format "%-14s %8d %11.1f" total $total_cells $total_area]
close $report
log [exec cat $build/${level}_units.txt]
