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

# Every shape and supply pin must reach the grid.
set_parasitics
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net has parts that do not reach the grid"
  }
}
write_db $build/2_2_pdn.odb
