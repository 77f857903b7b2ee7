# Detailed route with every wire held but those of the nets to route

proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Detailed route of the nets without wires, every other wired net held
# Returns whether the router stopped, its message and output, and its
# violation count.
# The router routes again every net that it reads as a signal net, wired
# or not. Every other wired net is therefore handed over as a special net,
# its wire detached and copied as special wires, which the router takes
# for fixed shapes. Its guides are taken off meanwhile, because the
# router stops on guides of a special net (DRT-0218).
proc route_unwired_nets {reports} {
  set block [ord::get_db_block]
  set held [dict create]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set shapes {}
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set via_box [$via getBBox]
          lappend shapes [list $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}]]
        } else {
          lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    set special_wire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      odb::dbSBox_create $special_wire {*}$shape NONE
    }
    dict set held $net [list $wire $guides]
  }
  puts "ECO: [dict size $held] wires held"

  # Once nets are special, the access points that the route stage left in
  # the database crash the router as it writes its own (in
  # dbITerm::setAccessPoint), so they are cleared first.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }

  # A pin without access point (DRT-1231) can only be on a routed net,
  # since the others are held, and it counts as a failed route.
  utl::teeStringBegin
  set route_failed [catch {detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  set violations [detailed_route_num_drvs]

  dict for {net record} $held {
    lassign $record wire guides
    foreach special_wire [$net getSWires] {
      odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    destroy_wire $net
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
  }

  return [list $route_failed $message $output $violations]
}
