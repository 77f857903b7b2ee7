# Outline, cells, macros, blockages and pins of a level, for layout_picture.py

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "srp_tile"}]
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_root/$level/3_place.odb"}]
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(SHAPES) w]

proc box_line {kind box} {
  global units
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

puts $out [box_line die [$block getDieArea]]
puts $out [box_line core [$block getCoreArea]]
foreach blockage [$block getBlockages] {
  puts $out [box_line blockage [$blockage getBBox]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "[box_line macro [$inst getBBox]] [$master getName]"
  } elseif {[$master getType] eq "CORE"} {
    puts $out [box_line cell [$inst getBBox]]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $out [box_line pin [$bpin getBBox]]
  }
}
close $out
