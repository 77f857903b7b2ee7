# Another detailed route of an ECO's marked nets, in a session of its own (run by eco.tcl)

source flow/scripts/kit.tcl
read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set reports [file dirname $::env(ECO_NETS)]
source flow/scripts/held_route.tcl

# Nets of the markers
foreach name [split [string trim [exec cat $::env(ECO_NETS)]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $::env(ECO_DATABASE)"
  }
  destroy_wire $net
}

# Route and checks
lassign [route_unwired_nets $reports] route_failed message output violations
puts "ECO second route: $violations violations"
if {$route_failed} {
  error "detailed route stopped: $message"
}
if {$violations > 0} {
  exit 0
}
if {[check_antennas -report_file $reports/5_eco_antennas.txt]} {
  error "antenna violations after the second route, see 5_eco_antennas.txt"
}
if {![design_is_routed -verbose]} {
  error "nets left unrouted after the second route"
}
global_connect

# Database before extraction, which drops the router's patches
write_db $::env(ECO_OUTPUT).odb
write_def $::env(ECO_OUTPUT).def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_OUTPUT).spef
