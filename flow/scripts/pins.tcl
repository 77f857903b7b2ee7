# Edge pins

# Pins on the west and east edges are on M4, those on the south edge on M5,
# each on a routing track of its layer.
set track_offset 0.012
set track_pitch 0.048
set pin_depth 0.192
set pin_width 0.024

# Chain fields from south to north, with the width of each, one slot a bit.
# The conditioner and the tiles share these slots, so that every chain pin
# faces its neighbour's pin straight across the 6 um channel.
set chain_fields {
  scan 3
  pw_power 32 pw_candidate 8 pw_valid 1
  bs_fail 9
  bc_data 32 bc_pair 4 bc_valid 1 bc_start 1
  bi_addr 8 bi_value 1 bi_write 1 bi_valid 1
  cf_data 32 cf_index 12 cf_kind 2 cf_valid 1
}
# Slots are four M4 tracks apart, so the chain pins end at 32.5 um and leave
# the east edge above them to the conditioner's macro column.
set first_slot_track 84
set slot_tracks 4

proc track_position {track} {
  global track_offset track_pitch
  return [expr {$track_offset + $track * $track_pitch}]
}

# Places one pin at a distance along its edge, in um.
proc place_edge_pin {block name edge position} {
  global pin_depth pin_width
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set width [expr {double([$die xMax]) / $units}]
  switch $edge {
    west {
      place_pin -pin_name $name -layer M4 -location [list 0 $position] \
        -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
    }
    east {
      place_pin -pin_name $name -layer M4 -location [list $width $position] \
        -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
    }
    south {
      place_pin -pin_name $name -layer M5 -location [list $position 0] \
        -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    }
  }
}

# Bit names of a port as the database has them, in index order.
proc port_bits {block port} {
  if {[$block findBTerm $port] ne "NULL"} {
    return [list $port]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string first "$port\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# West and east pins of a partition: chain bits in their slots, and any other
# port of the edge (by its _in or _out suffix) in the free slots from the south.
proc place_partition_edges {block} {
  global chain_fields first_slot_track slot_tracks
  set placed {}
  foreach {edge suffix} {west in east out} {
    set free {}
    set slot 0
    dict for {field width} $chain_fields {
      set bits [port_bits $block ${field}_$suffix]
      for {set bit 0} {$bit < $width} {incr bit} {
        if {$bit < [llength $bits]} {
          place_edge_pin $block [lindex $bits $bit] $edge \
            [track_position [expr {$first_slot_track + $slot * $slot_tracks}]]
          lappend placed [lindex $bits $bit]
        } else {
          lappend free $slot
        }
        incr slot
      }
    }
    set others {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[regexp [format {_%s(\[[0-9]+\])?$} $suffix] $name] && $name ni $placed} {
        lappend others $name
      }
    }
    if {[llength $others] > [llength $free]} {
      error "[llength $others] more $edge pins than the [llength $free] free slots"
    }
    foreach name [lsort -dictionary $others] slot [lrange $free 0 [expr {[llength $others] - 1}]] {
      place_edge_pin $block $name $edge \
        [track_position [expr {$first_slot_track + $slot * $slot_tracks}]]
      lappend placed $name
    }
  }
}

# Pins of the named ports spread evenly along part of an edge, from low to high in um
proc place_spread_pins {block edge ports low high} {
  global track_offset track_pitch
  set bits {}
  foreach port $ports {
    lappend bits {*}[port_bits $block $port]
  }
  set first [expr {int(ceil(($low - $track_offset) / $track_pitch))}]
  set last [expr {int(floor(($high - $track_offset) / $track_pitch))}]
  set step [expr {($last - $first) / max(1, [llength $bits] - 1)}]
  if {$step < 2} {
    error "[llength $bits] $edge pins do not fit between $low and $high um"
  }
  set track $first
  foreach bit $bits {
    place_edge_pin $block $bit $edge [track_position $track]
    incr track $step
  }
}

# South pins: the clock at the middle of the edge, the others east of it.
proc place_south_pins {block clock names spacing_tracks} {
  global track_pitch
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set middle [expr {round(double([$die xMax]) / $units / 2 / $track_pitch)}]
  place_edge_pin $block $clock south [track_position $middle]
  set track $middle
  foreach port $names {
    foreach bit [port_bits $block $port] {
      incr track $spacing_tracks
      place_edge_pin $block $bit south [track_position $track]
    }
  }
}

# Stops if any port was left without a place.
proc check_pins_placed {block} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      error "port [$bterm getName] has no place"
    }
  }
}
