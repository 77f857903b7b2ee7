# Abstract and timing view of a finished partition

source flow/scripts/load.tcl
read_db $build/6_final.odb

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
} else {
  # Without drivers, which write_timing_model would add to every arc
  set ::timing_views 1
  set ::clock_tree_built 1
  read_constraints
  read_spef $build/6_final.spef
  set view $build/views/${level}_$corner.lib
  write_timing_model -library_name ${level}_$corner -cell_name $level $view

  # Mean clock arrival at the port registers, which the top's spine balances
  # its own registers to
  source flow/scripts/clock.tcl
  source flow/scripts/port_registers.tcl
  set_propagated_clock [all_clocks]
  set port_pins [lmap pair [port_register_pairs [ord::get_db_block]] {
    string cat [string map {[ \[ ] \]} [[lindex $pair 0] getName]] /CLK
  }]
  if {![llength $port_pins]} {
    error "no port register found in $level"
  }
  set port_mean [format %.2f [mean_arrival $port_pins default]]

  # Mean arrival and count of all registers, from which the top's flow works
  # out the reference that flat timing counts the top's budgets from
  set register_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend register_pins [string map {[ \[ ] \]} [$inst getName]]/CLK
    }
  }
  set register_mean [format %.2f [mean_arrival $register_pins default]]

  # The arcs of the model already hold the partition's own clock latency,
  # and OpenSTA applies the clk pin's min and max_clock_tree_path on top of
  # them at the top. At the tile's inputs that took some 200 ps from setup
  # and gave some 400 ps to hold against flat timing. The two groups go, and
  # their values stay in a comment for the top's clock spine.
  set file [open $view]
  set text [read $file]
  close $file
  set delays {}
  foreach kind {min max} {
    set pattern [format {\n\s*timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\}\s*\}} $kind]
    if {![regexp $pattern $text -> delay] || ![regsub $pattern $text {} text]} {
      error "$view has no ${kind}_clock_tree_path on clk"
    }
    lappend delays "${kind}_clock_tree_path $delay"
  }
  lappend delays "port_register_mean $port_mean" "register_mean $register_mean" \
    "registers [llength $register_pins]"
  if {![regsub {pin\("clk"\) \{} $text "pin(\"clk\") \{\n      /* insertion delay, rise: [join $delays {, }] */" text]} {
    error "$view has no clk pin"
  }

  # Slew limit at the pins
  # The model gives the pins no limit, so the top left a 300 um scan wire
  # into tile 3 unbuffered, with 555 ps of slew at the pin, and flat timing
  # missed by 91 ps behind it (trial R14a). Each input meets a kit buffer
  # first, so the pins take the kit's own limit (default_max_transition of
  # every cell library, in ps).
  set kit_max_transition 320
  if {![regsub {time_unit\s*: "1ps";} $text "&\n  default_max_transition         : $kit_max_transition;" text]} {
    error "$view has no time unit of 1ps"
  }

  set file [open $view w]
  puts -nonewline $file $text
  close $file
}
