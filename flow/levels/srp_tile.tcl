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
# The core has the common partition rows and is as wide as 52% of its cells
# and macros need (floorplan.tcl).
source flow/levels/outline.tcl
set core_rows $partition_rows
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
    set y [expr {double([pin_track_y $block $master [expr {[$core yMax] - [$master getHeight]}] -1]) / $units}]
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
# At route the hold repair puts a buffer on nearly every scan hop, some 5,500
# buffers and 7% of the area. In the narrower two-lane tile they no longer
# fit beside the west pin registers at a target density of 0.65: legalizing
# them stretched the wires by 23% and global routing overflowed in the
# south-west corner (R15). A lower target leaves them room.
set place_density 0.58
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
# Global routing overflowed after the hold repair within 15 um of the
# south-west corner, where the west pin registers of the return chain and
# the broadcast stand, while the tile as a whole used 16% of its tracks (R15).
# A quarter of every layer held back left too few tracks there.
set route_adjustment 0.15
set route_start_slack -40
