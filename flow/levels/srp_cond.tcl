# srp_cond

set partitions {}

# Synthesis
set macro_cells {fakeram_256x64}
set synth_blackboxes {}
set abc_delay 889
# As in the tile, the wide SLVT XOR2 and XNOR2 stay out.
set slvt_dont_use {XNOR2x2_ASAP7_75t_SL XOR2x2_ASAP7_75t_SL}

# Scan
set scan_chains 2
set scan_exclude {}

# Floorplan
# The core holds 52% of cells and macros: (2,899.3 um2 of cells + 4 x 702.2 um2
# of fakeram_256x64) / 0.52 = 10,978 um2. With 555 rows (149.85 um) this is
# 73.3 um wide, rounded up to 1,357 sites (73.278 um).
set core_rows 555
set core_sites 1357
set core_margin 1.08

# Four macros of 42 um do not fit in one column of a 150 um core, so they
# stand two and two in the north-east corner, both columns facing west. The
# channel between the columns takes the east pair's 10 um halo and 4 um of
# collar logic. Banks go by name: bank 0 in the east column, bank 1 in the west.
set macro_channel 14
proc place_level_macros {block} {
  global macro_channel
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  set x [$core xMax]
  foreach {upper lower} [lsort $names] {
    set master [[$block findInst $upper] getMaster]
    set x [expr {$x - [$master getWidth]}]
    set y [$core yMax]
    foreach name [list $upper $lower] {
      set inst [$block findInst $name]
      set y [expr {$y - [$master getHeight]}]
      place_macro -macro_name [$inst getName] -orientation R0 -exact \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
      keep_pin_side_clear $block $inst
    }
    set x [expr {$x - round($macro_channel * $units)}]
  }
}

proc place_level_pins {block} {
  place_partition_edges $block
  place_south_pins $block clk {rst test_mode scan_en bist_mode} 21
  check_pins_placed $block
}

# Power grid
set pdn_pin_layers {M6}

# Placement
set place_density 0.65
set setup_margin 0
set max_utilization 80
set max_displacement {27 27}
