# srp_tile

set partitions {}

# Synthesis
set macro_cells {fakeram_256x128}
set synth_blackboxes {}
set abc_delay 889
# The wide SLVT XOR2 and XNOR2 gain abc nothing here (1,037 ps either way) and
# leaving them out takes the SLVT share from 26.0% to 20.6% of the cells,
# which leaves room under 28% for the Vt swaps of timing repair.
set slvt_dont_use {XNOR2x2_ASAP7_75t_SL XOR2x2_ASAP7_75t_SL}

# Scan
set scan_chains 3
set scan_exclude {}

# Floorplan
# The core holds 52% of cells and macro: (5,087.5 um2 of cells + 1,404.5 um2
# of fakeram_256x128) / 0.52 = 12,485 um2. With 555 rows (149.85 um) this is
# 83.3 um wide, rounded up to 1,543 sites (83.322 um).
set core_rows 555
set core_sites 1543
set core_margin 1.08

# The delay table stands in the north-east corner with its pins facing west,
# so that the phasor generators pack against them and the east pins stay below it.
proc place_level_macros {block} {
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set x [expr {double([$core xMax] - [$master getWidth]) / $units}]
    set y [expr {double([$core yMax] - [$master getHeight]) / $units}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    keep_pin_side_clear $block $inst
  }
}

proc place_level_pins {block} {
  place_partition_edges $block
  place_south_pins $block clk {rst test_mode scan_en bist_mode tile_id} 21
  check_pins_placed $block
}

# Power grid
set pdn_pin_layers {M6}

# Placement
set place_density 0.65
set setup_margin 0
set max_utilization 80
set max_displacement {27 27}
