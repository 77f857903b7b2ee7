# Power grid

source flow/scripts/load.tcl
read_db $build/2_1_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, as the platform draws it
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Level grid, such as the top's upper straps
level_hook pdn

# Macros
# The fakerams have their supply pins on M4, under the M5 straps.
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Row pieces off the grid
# A row piece between a macro's halo and the next keep-out can be narrower
# than the strap pitch. Where a strap only grazes its end, pdngen drops the
# strap's vias (PDN-0195) and the piece's rails and taps stay off the supply
# (four lanes' conditioner, 1.9 um between its north macros). Such pieces go,
# with their taps, and the grid is drawn again.
proc unreached_row_pieces {block net} {
  set report $::build/reports/2_2_pdn_$net.txt
  if {![catch {check_power_grid -net $net -error_file $report} connected] && $connected} {
    return {}
  }
  set units [$block getDbUnitsPerMicron]
  set file [open $report]
  set text [read $file]
  close $file
  set pieces {}
  set shape {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer M[12]}
  foreach {- west south east north} [regexp -all -inline $shape $text] {
    lassign [lmap value [list $west $south $east $north] {expr {round($value * $units)}}] west south east north
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $west && [$box xMax] <= $east && [$box yMin] <= $north && [$box yMax] >= $south \
          && $row ni $pieces} {
        lappend pieces $row
      }
    }
  }
  return $pieces
}

set_parasitics
set block [ord::get_db_block]
set pieces {}
foreach net {VDD VSS} {
  lappend pieces {*}[unreached_row_pieces $block $net]
}
if {[llength $pieces]} {
  set removed 0
  foreach row [lsort -unique $pieces] {
    set box [$row getBBox]
    foreach inst [$block getInsts] {
      set inst_box [$inst getBBox]
      if {[$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax] \
          && [$inst_box yMin] >= [$box yMin] && [$inst_box yMax] <= [$box yMax]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    odb::dbRow_destroy $row
  }
  puts "Removed [llength [lsort -unique $pieces]] row pieces off the grid and their $removed taps"
  pdngen -ripup
  pdngen
}

# Every shape and supply pin must reach the grid.
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net has parts that do not reach the grid"
  }
}
write_db $build/2_2_pdn.odb
