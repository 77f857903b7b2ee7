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
# and the east region, over a south band. The band holds no more than the
# clock spine, the reset and test registers and the scan repeaters, at about
# 6% of its rows, but global placement diverged (GPL-0305) in a band of 17
# rows. At 5.832 um the partitions stand on a 0.576 um grid, the common
# pitch of the M1 to M7 tracks, so that their pins stay on the top's tracks.
source flow/levels/outline.tcl
set core_margin 1.08
set partition_grid 0.576
set partition_order {u_cond u_tile0 u_tile1 u_tile2 u_tile3}
set band_height 5.832

# Outline
# The core rows take the band and the partitions, rounded up to an even
# count, so that a die 2.5 times as wide as it is tall falls on the site
# grid. The two regions hold the top's cells and the power map at the
# starting utilization over the partitions' height. The east region is as
# wide as the power map, whose pin-side keep-out then lies in the channel
# beside tile 3, where the top places no cells, and the west region takes
# the rest.
proc top_outline {block own_area} {
  global core_rows core_sites row_height site_width core_margin band_height start_utilization
  global partitions west_region east_region
  set units [$block getDbUnitsPerMicron]
  set partition_height 0.0
  set map_width 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $partitions} {
      set partition_height [expr {max($partition_height, double([$master getHeight]) / $units)}]
    } elseif {[$master isBlock]} {
      set map_width [expr {max($map_width, double([$master getWidth]) / $units)}]
    }
  }
  set core_rows [expr {int(ceil(($band_height + $partition_height) / $row_height - 1e-6))}]
  incr core_rows [expr {$core_rows % 2}]
  set die_height [expr {$core_rows * $row_height + 2 * $core_margin}]
  set core_sites [expr {round((2.5 * $die_height - 2 * $core_margin) / $site_width)}]
  set region_width [expr {$own_area / $start_utilization / $partition_height}]
  set east_region [expr {ceil($map_width / $site_width - 1e-6) * $site_width}]
  set west_region [expr {$region_width - $east_region}]
  puts [format "Regions: west %.3f um, east %.3f um, die %.3f x %.3f um" \
    $west_region $east_region [expr {$core_sites * $site_width + 2 * $core_margin}] $die_height]
}

proc place_level_macros {block} {
  global partition_grid partition_order band_height west_region east_region pin_keepout
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  set grid [expr {round($partition_grid * $units)}]
  set y [expr {[$core yMin] + round($band_height * $units)}]

  # Partitions
  # The channel beside the east region holds the power map's keep-out. The
  # other five share what the partitions leave, and each partition stands on
  # the grid point nearest its share.
  set west_end [expr {[$core xMin] + round($west_region * $units)}]
  set east_start [expr {[$core xMax] - round($east_region * $units)}]
  set east_channel [expr {round(($pin_keepout + $partition_grid / 2) * $units)}]
  set widths 0
  foreach name $partition_order {
    incr widths [[[$block findInst $name] getMaster] getWidth]
  }
  set channel [expr {double($east_start - $east_channel - $west_end - $widths) / [llength $partition_order]}]
  puts [format "Channels: %.3f um, %.3f um beside the east region" \
    [expr {$channel / $units}] [expr {double($east_channel) / $units}]]
  set x [expr {double($west_end)}]
  set previous $west_end
  foreach name $partition_order {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set x [expr {$x + $channel}]
    set placed [expr {round($x / $grid) * $grid}]
    place_macro -macro_name $name -orientation R0 -exact \
      -location [list [expr {double($placed) / $units}] [expr {double($y) / $units}]]
    set height [$master getHeight]
    keep_clear $block $previous $y $placed [expr {$y + $height}]
    set previous [expr {$placed + [$master getWidth]}]
    set x [expr {$x + [$master getWidth]}]
  }
  keep_clear $block $previous $y $east_start [expr {$y + $height}]

  # The power map stands in the north-east corner, facing west. Tile 3's
  # power return pins sit at the foot of its east edge, and with the power
  # map on the band there (R8) its halo kept the peak search off them: the
  # peak went into the band under tile 3, the report formatter above the
  # halo, and the 250 um of wire between them missed setup by 166 ps. The
  # region below the power map now holds the peak search, the divider and
  # the report formatter beside those pins and the report pins.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeram7_256x32"} {
      continue
    }
    set y [pin_track_y $block $master [expr {[$core yMax] - [$master getHeight]}] -1]
    place_macro -macro_name [$inst getName] -orientation R0 -exact -location \
      [list [expr {double([$core xMax] - [$master getWidth]) / $units}] [expr {double($y) / $units}]]
    keep_pin_side_clear $block $inst
  }
}

proc power_map_south {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
      return [expr {double([[$inst getBBox] yMin]) / [$block getDbUnitsPerMicron]}]
    }
  }
  error "no power map placed"
}

# Samples and configuration enter west beside the conditioner's pins, and
# reports leave east below the power map and its halo. The partitions' scan
# pins sit at the foot of their edges, just above the south band, so the
# scan ports take the lowest slots of their edges: each scan net then runs
# along the band, where its repeaters find rows, rather than across the
# partitions, where none stand.
proc place_level_pins {block} {
  place_spread_pins $block west {scan_in} 11 24
  place_spread_pins $block west {in_valid in_ready in_config in_data in_channel in_bin in_window} 26 100
  place_spread_pins $block east {scan_out} 11 24
  set map_south [power_map_south $block]
  place_spread_pins $block east {out_valid out_ready out_data} 26 [expr {$map_south - 4}]
  place_south_pins $block clk {rst_n test_mode scan_en bist_mode} 21
  check_pins_placed $block
}

# Power grid
set pdn_pin_layers {M9}

# Upper grid
# pdngen's default via arrays break the deck's cut spacing above M6, so the
# M6-M7 and M8-M9 connections get their own cut pitch.
# The power map at the east edge was the farthest load from the M9 straps,
# with 2.49% of drop on VSS against the top's 2% (R4): its VSS strap on M9
# stood 26 um west of it, and half of its drop came from that run along M8
# and half from its own few vias. M8 and M9, which carry nothing else, are
# therefore twice as dense as before, and the M9 pattern is laid so that one
# VDD and one VSS strap stand over the power map. Over the power map, whose
# obstructions end at M4, three more M5 pairs join the two of the core grid
# between its supply pins and M6, and two M7 pairs carry its current up to
# M8.
proc pdn_level_hook {} {
  global partitions
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core_x [expr {double([[$block getCoreArea] xMin]) / $units}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
      set power_map [$inst getBBox]
    }
  }
  set map_west [expr {double([$power_map xMin]) / $units - $core_x}]
  set map_middle [expr {double([$power_map xMin] + [$power_map xMax]) / 2 / $units - $core_x}]

  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 5.0
  set m9_offset [expr {fmod($map_middle - 1.8, 20.0)}]
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 20.0 \
    -offset [format %.3f $m9_offset]

  # Power map
  set m5_first [expr {0.3 + 5.4 * ceil(($map_west - 0.3) / 5.4)}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 \
    -offset [format %.3f [expr {$m5_first + 1.35}]] -number_of_straps 3
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 4.32 \
    -offset [format %.3f [expr {$map_west + 1.0}]] -number_of_straps 2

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

# Scan repeaters
# A scan net runs up to 420 um along the band between a scan port and a
# partition's scan pin. Repair leaves it with BUFx2 and BUFx3 repeaters of
# about 130 ps each (R4), which flat timing misses by 20 ps, so every
# repeater on such a net is made a BUFx12.
set scan_repeater BUFx12_ASAP7_75t_R

proc scan_repeaters {bterm} {
  set repeaters {}
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    if {$input} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          return $repeaters
        }
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          set next [$inst findITerm Y]
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
          return $repeaters
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set next [$inst findITerm A]
        }
      }
    }
    if {$next eq "" || [$next getNet] eq "NULL"} {
      return {}
    }
    lappend repeaters [$next getInst]
    set net [$next getNet]
  }
  return {}
}

proc place_level_hook {} {
  global scan_repeater max_displacement
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_*\[*} [$bterm getName]]} {
      continue
    }
    foreach inst [scan_repeaters $bterm] {
      replace_cell [$inst getName] $scan_repeater
      incr count
    }
  }
  puts "scan repeaters: $count made $scan_repeater"
  detailed_placement -max_displacement $max_displacement
}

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
# The spine is driven by BUFx24 repeaters, which take 110 um of band wire
# each, and the delay buffers in front of the early taps are BUFx4 of about
# 31 ps at the slow corner.
set spine_buffer BUFx24_ASAP7_75t_R
set spine_step 110
set delay_buffer_step 31
# The last delay buffer of each tap takes one of these sizes, for a finer step.
set delay_buffer_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
# The west and east regions are cut into slabs of 42 um, each with a tap.
set region_slab 42
# The tree builder leaves alone a net that one of its own buffers drives, so
# the group taps are of a kind that it does not use.
set clock_tap_buffer BUFx16f_ASAP7_75t_R

# Routing
# Signals and clocks stay on M7 and below. M8 and M9 carry only the power grid.
set routing_top_layer M7
# Clocks take M5 to M7, so that every west-east clock wire, the spine above
# all, runs on M6: M7 is vertical in the kit, and M4 has 1.7 times the
# resistance of M6.
set clock_layers M5-M7
set route_adjustment 0.25
# The global router's layer assignment by resistance takes the long nets of
# the top to M4 to M7. Without it the router laid a 254 um net on M2 and M3
# (46 and 36 ohm/um) with 411 ps of wire (R6a), and on R8's tree the worst
# setup at global route was -227 ps, against -52 ps with it.
lappend global_route_args -resistance_aware
# The top's paths across the die to the partitions' scan ports missed by up
# to 280 ps after the tree while the scan ports stood mid-edge. Detailed
# routing starts at up to 300 ps of miss, so that the first pass reaches a
# GDS and a sign-off run, which list what is left.
set route_start_slack -300

proc route_level_hook {} {
  global routing_top_layer clock_layers
  set_routing_layers -signal M2-$routing_top_layer -clock $clock_layers
}
