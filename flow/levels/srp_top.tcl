# srp_top

set partitions {srp_cond srp_tile}

# Synthesis
# The partitions are hardened on their own and stay black boxes here.
set macro_cells {fakeram7_256x32}
set synth_blackboxes {srp_cond srp_tile}
set abc_delay 889
# As in the tile, the wide SLVT XOR2 and XNOR2 stay out.
set slvt_dont_use {XNOR2x2_ASAP7_75t_SL XOR2x2_ASAP7_75t_SL}

# Scan
# Both flops of the reset synchronizer stay out of the chains.
set scan_chains 2
set scan_exclude {u_reset.u_sync.*}

# Floorplan
# The row runs west to east: the west region, the conditioner, the four tiles
# and the east region, 6 um apart, over a south band. Partitions stand on a
# 0.576 um grid, the common pitch of the M1 to M7 tracks, so that their pins
# stay on the top's tracks. In um, from the core edge at 1.08:
#   west region 8 and channel 6, rounded up to the grid: conditioner at 15.552
#   conditioner 68.634 + 6 = 74.634, rounded up to a step of 74.880
#   tile 77.760 + 6 = 83.760, rounded up to a step of 84.096
#   tile 3 ends at 420.480, then a channel of 6 and an east region of 19
#   (the power map of 8.36 with its 10 um halo), to 445.480
# That is 8,230 sites (444.420 um). The band is 8.712 um tall, so the
# partitions stand at 9.792 and end at 177.192, inside 653 rows (176.31 um)
# that reach 177.39. The die is 446.58 by 178.47 um, 2.502 to 1.
set core_rows 653
set core_sites 8230
set core_margin 1.08
set partition_grid 0.576
set partition_order {u_cond u_tile0 u_tile1 u_tile2 u_tile3}
set west_region 8
set band_height 8.712
set channel 6

proc place_level_macros {block} {
  global partition_grid partition_order west_region band_height channel
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  set grid [expr {round($partition_grid * $units)}]
  set y [expr {[$core yMin] + round($band_height * $units)}]
  set x [expr {[$core xMin] + round(($west_region + $channel) * $units)}]
  set x [expr {(($x + $grid - 1) / $grid) * $grid}]

  # Partitions, with plain channels between them
  set previous [expr {$x - round($channel * $units)}]
  foreach name $partition_order {
    set inst [$block findInst $name]
    place_macro -macro_name $name -orientation R0 -exact \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set height [[$inst getMaster] getHeight]
    keep_clear $block $previous $y $x [expr {$y + $height}]
    set previous [expr {$x + [[$inst getMaster] getWidth]}]
    set step [expr {[[$inst getMaster] getWidth] + round($channel * $units)}]
    set x [expr {$x + (($step + $grid - 1) / $grid) * $grid}]
  }
  keep_clear $block $previous $y [expr {$previous + round($channel * $units)}] [expr {$y + $height}]

  # The power map stands at the east edge, on the band, facing west.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeram7_256x32"} {
      continue
    }
    place_macro -macro_name [$inst getName] -orientation R0 -exact -location \
      [list [expr {double([$core xMax] - [$master getWidth]) / $units}] [expr {double($y) / $units}]]
    keep_pin_side_clear $block $inst
  }
}

# Samples and configuration enter west beside the conditioner's pins, and
# reports leave east above the power map. The partitions' scan pins sit at
# the foot of their edges, just above the south band, so the scan ports
# take the lowest slots of their edges: each scan net then runs along the
# band, where its repeaters find rows, rather than across the partitions,
# where none stand. On the east edge the lowest slots clear the power map and
# its halo.
proc place_level_pins {block} {
  place_spread_pins $block west {scan_in} 11 24
  place_spread_pins $block west {in_valid in_ready in_config in_data in_channel in_bin in_window} 26 100
  place_spread_pins $block east {scan_out} 62 76
  place_spread_pins $block east {out_valid out_ready out_data} 78 158
  place_south_pins $block clk {rst_n test_mode scan_en bist_mode} 21
  check_pins_placed $block
}

# Power grid
set pdn_pin_layers {M9}

# Upper grid
# pdngen's default via arrays break the deck's cut spacing above M6, so the
# M6-M7 and M8-M9 connections get their own cut pitch.
proc pdn_level_hook {} {
  global partitions
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 10.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # Partitions join on their own M6 pins.
  define_pdn_grid -name partitions -macro -cells $partitions -voltage_domains CORE \
    -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
}

# Placement
set place_density 0.5
set setup_margin 20
# The partitions count as used area, so the core is 83% full before repair
# adds a cell, although the top's own regions are a quarter full.
set max_utilization 95
# Repair buffers on nets that cross a partition start out over it and must
# move to a free row, at worst the full height of a partition away.
set max_displacement {50 170}

# Clock tree
# The memories need 50 ps of hold on every input at every corner, so they
# are clocked 60 ps ahead of the registers that drive them at the fast
# corner, within 10 ps. At the slow corner that is about twice as much.
set memory_clock_lead 60
set memory_clock_tolerance 10
set hold_margin 10
# The spine has a repeater every 75 um, and every tap is brought within
# 10 ps of the latest at the slow corner.
set spine_step 75
set spine_tolerance 10
# The tree builder leaves alone a net that one of its own buffers drives, so
# the region taps are of a kind that it does not use.
set clock_tap_buffer BUFx16f_ASAP7_75t_R

# Routing
# Signals and clocks stay on M7 and below. M8 and M9 carry only the power grid.
set routing_top_layer M7
set route_adjustment 0.25
# The top's paths across the die to the partitions' scan ports missed by up
# to 280 ps after the tree while the scan ports stood mid-edge. Detailed
# routing starts at up to 300 ps of miss, so that the first pass reaches a
# GDS and a sign-off run, which list what is left.
set route_start_slack -300
