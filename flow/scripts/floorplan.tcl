# Floorplan, taps and scan flops

source flow/scripts/load.tcl
load_views
read_verilog $build/1_synth.v
link_design $level
read_constraints

# Keeps standard cells out of a box, in database units. The rows there are
# cut before the taps go in, because tapcell cuts only its own margin around
# each macro and would leave taps under a bare blockage.
proc keep_clear {block west south east north} {
  odb::dbBlockage_create $block $west $south $east $north
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $south || [$row_box yMin] >= $north \
        || [$row_box xMax] <= $west || [$row_box xMin] >= $east} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$row_box xMin]
    set right [$row_box xMax]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($west - $left) / $width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $west_sites $width
    }
    set start [expr {$left + (($east - $left + $width - 1) / $width) * $width}]
    set east_sites [expr {($right - $start) / $width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $east_sites $width
    }
  }
}

# A macro facing west (R0) keeps standard cells 10 um away from its pins, so
# that they can be reached, and 2 um away above and below.
proc keep_pin_side_clear {block inst} {
  set units [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  keep_clear $block [expr {[$box xMin] - 10 * $units}] [expr {[$box yMin] - 2 * $units}] \
    [$box xMin] [expr {[$box yMax] + 2 * $units}]
}

# Lowest y at or above a placement (dir 1), or highest at or below it (dir -1),
# in database units, that puts a fakeram's pins on the M4 tracks. Its pins
# all lie on M4 at one offset modulo the track pitch, so one pin tells. A
# macro at the core's north edge then stands up to one pitch below it.
proc pin_track_y {block master y dir} {
  global track_offset track_pitch
  set units [$block getDbUnitsPerMicron]
  set pitch [expr {round($track_pitch * $units)}]
  set offset [expr {round($track_offset * $units)}]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          set center [expr {([$box yMin] + [$box yMax]) / 2}]
          set error [expr {($y + $center - $offset) % $pitch}]
          if {$error == 0} {
            return $y
          }
          return [expr {$dir > 0 ? $y + $pitch - $error : $y - $error}]
        }
      }
    }
  }
  error "[$master getName] has no pin on M4"
}

# Die, core and rows
# A partition's core is as wide as its starting utilization needs, and the
# top works out its own outline from the partitions and its own cells.
set row_height 0.27
set site_width 0.054
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $partitions} {
    set own_area [expr {$own_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
if {[llength $partitions]} {
  top_outline $block $own_area
} else {
  set core_sites [expr {int(ceil($own_area / $start_utilization / ($core_rows * $row_height) / $site_width))}]
}
puts [format "Core: %d rows, %d sites, %.1f um2 of cells and macros" $core_rows $core_sites $own_area]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros and pins
source flow/scripts/pins.tcl
place_level_macros $block
place_level_pins $block

# Taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

# Scan flops
# SDFHx1 has the pins of DFFHQNx1 plus SE and SI, so dbInst swapMaster refuses
# it. Each flop is rebuilt under its own name instead. SE is tied to scan_en
# here, and SI is connected when the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
set scan_master [[ord::get_db] findMaster $scan_flop]
set replaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plain_flop} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr replaced
}
puts "Scan flops: $replaced"

# Reports
report_design_area
write_db $build/2_1_floorplan.odb
