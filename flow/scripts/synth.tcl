# Synthesis of one level (yosys -c)

yosys -import

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/scripts/kit.tcl
source flow/levels/$level.tcl

# Views
set slow_libs [cell_libs slow]
foreach lib $slow_libs {
  read_liberty -lib $lib
}
# Every kit memory is a black box, also those inside the partitions of the top.
foreach lib [lsort [glob $lib_dir/fakeram*.lib]] {
  read_liberty -lib $lib
}

# RTL, with the defines of a configuration other than the default, such as
# SRP_LANES=4
set blackbox_args {}
foreach module $synth_blackboxes {
  lappend blackbox_args --blackboxed-module $module
}
set define_args {}
foreach define $::env(RTL_DEFINES) {
  lappend define_args -D $define
  log "RTL define: $define"
}
read_slang --top $level {*}$blackbox_args {*}$define_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# slang hands the local parameters of a black box to its instance, and the
# netlist reader of OpenROAD takes no parameters. They are dropped, because
# the partitions are instantiated without overrides.
if {[llength $synth_blackboxes]} {
  write_rtlil $build/blackboxes.il
  set rtlil [open $build/blackboxes.il]
  set parameters {}
  set in_blackbox 0
  while {[gets $rtlil line] >= 0} {
    if {[regexp {^\s*cell \\(\S+) } $line -> type]} {
      set in_blackbox [expr {$type in $synth_blackboxes}]
    } elseif {$in_blackbox && [regexp {^\s*parameter \\(\S+) } $line -> name]} {
      lappend parameters $name
    }
  }
  close $rtlil
  foreach name [lsort -unique $parameters] {
    setparam -unset $name {*}[lmap module $synth_blackboxes {string cat t:$module}]
  }
}

# Generic synthesis
synth -top $level -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Flops keep the names of the registers they hold. Tcl has a rename of its
# own, so the Yosys command is called through yosys.
splitnets
yosys rename -wire t:\$_*DFF*
opt_clean -purge

# Flops, all DFFHQNx1, the one kind with a scan twin (SDFHx1)
set seq_lib [lsearch -inline $slow_libs *SEQ_RVT*]
set flop_dont_use {}
foreach cell [concat $dont_use_cells DFFHQNx2* DFFHQNx3*] {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$flop_dont_use
opt
setundef -zero

# Combinational mapping, RVT first
set abc_dont_use {}
foreach cell [concat $dont_use_cells $slvt_dont_use] {
  lappend abc_dont_use -dont_use $cell
}
set abc_liberty {}
foreach lib $slow_libs {
  lappend abc_liberty -liberty $lib
}
# abc drives every input from BUFx2 and loads every output with four buffer
# inputs (3.9 fF), as the platform does.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.9"
close $constraints
abc -D $abc_delay -script flow/scripts/abc.script -constr $build/abc.constr {*}$abc_liberty {*}$abc_dont_use
splitnets
opt_clean -purge

# Ties and port buffers
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y

# SLVT share
proc count_cells {pattern} {
  return [llength [regexp -all -inline {\S+} [tee -q -s result.string select -list t:$pattern]]]
}
set slvt_share [expr {100.0 * [count_cells *_ASAP7_75t_SL] / [count_cells *_ASAP7_75t_*]}]
set share_report [open $build/reports/synth_vt.txt w]
foreach suffix {R L SL} {
  puts $share_report [format "%-4s %6d" $suffix [count_cells *_ASAP7_75t_$suffix]]
}
puts $share_report [format "SLVT share %.1f%%" $slvt_share]
close $share_report
if {$slvt_share > $slvt_limit} {
  error [format "SLVT share %.1f%% is over %d%%" $slvt_share $slvt_limit]
}

# Netlist and reports
tee -o $build/reports/synth_check.txt check -mapped
tee -o $build/reports/synth_stat.txt stat {*}$abc_liberty
write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
