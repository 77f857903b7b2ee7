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
# The core has the common partition rows and is as wide as 52% of its cells
# and macros need (floorplan.tcl).
source flow/levels/outline.tcl
set core_rows $partition_rows
set core_margin 1.08

# Every macro must stand on an edge of the core and face west, with its
# pins on their M4 tracks. Bank 1 takes the north edge, its odd macro in the
# north-east corner and its even macro west of it across a channel that
# holds the corner column's 10 um keep-out and 4 um of collar logic. Bank
# 0's odd macro stands below the corner on the east edge, and its even macro
# on the south edge, west of the clock and the other south pins: over them
# the macro's M5 straps shorted their wires (R15). A third macro in the
# east column would reach down to the east pins in the 150 um core of the
# two-lane outline. Stacked macros stand 1.152 um apart, because a wire to
# the lowest read pin of one otherwise breaks the M4 spacing to the one
# below, and that is two steps of 0.576 um, the common track pitch.
set macro_channel 14
set macro_gap 1.152
set south_pin_clearance 2
proc place_level_macros {block} {
  global macro_channel macro_gap south_pin_clearance
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set master [[$block findInst u_ram_b0e.g_ram.u_macro] getMaster]
  set width [$master getWidth]
  set step [expr {[$master getHeight] + round($macro_gap * $units)}]
  set east [expr {[$core xMax] - $width}]
  set west [expr {$east - round($macro_channel * $units) - $width}]
  set north [pin_track_y $block $master [expr {[$core yMax] - [$master getHeight]}] -1]
  set south [pin_track_y $block $master [$core yMin] 1]
  set south_west [expr {([$die xMax] + [$die xMin]) / 2 - round($south_pin_clearance * $units) - $width}]
  foreach {name x y} [list \
      u_ram_b1e.g_ram.u_macro $west $north \
      u_ram_b1o.g_ram.u_macro $east $north \
      u_ram_b0o.g_ram.u_macro $east [expr {$north - $step}] \
      u_ram_b0e.g_ram.u_macro $south_west $south] {
    place_macro -macro_name $name -orientation R0 -exact \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    keep_pin_side_clear $block [$block findInst $name]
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
# Global-route parasitics cost the slow corner 40 to 60 ps against the
# placement estimate, so repair aims 20 ps beyond the clock.
set setup_margin 20
set max_utilization 80
set max_displacement {27 27}

# Clock tree
# The memories need 50 ps of hold on every input at every corner, so each is
# clocked ahead of the registers that drive it, until the hold slack of its
# write and read sides is level within 10 ps. Extracted wires brought the
# memories' clocks up to 38 ps earlier at SS and 24 ps at FF than the
# tree's estimate (R15, the conditioner's north-west macro at the end of a
# 133 um clock wire), which only the read side loses, so its slack counts
# with that much less.
set memory_read_allowance {slow 40 fast 25}
set memory_clock_tolerance 10
set hold_margin 10

# Routing
set routing_top_layer M6
set route_adjustment 0.25
set route_start_slack -40
