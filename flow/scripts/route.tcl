# Global route, antennas and detailed route

set corners {slow fast}
source flow/scripts/load.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set reports $build/reports
source flow/scripts/clock.tcl

# Global route
set_routing_layers -signal M2-$routing_top_layer -clock M4-$routing_top_layer
set_global_routing_layer_adjustment M2-$routing_top_layer $route_adjustment
level_hook route
global_route {*}$global_route_args -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints_again ""
report_corner_slack $reports/5_route_global.txt

# Repair on global-route parasitics
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
# Hold is repaired with 8 ps more than the level's margin. Away from the
# memories, extracted hold came out at most 6.9 ps under the repaired
# global-route estimate on the two-lane levels (R15: tile 0.9 ps at FF and
# 6.9 at SS, conditioner 4.6 at FF, top 5.2 at FF). The 15 ps kept before
# came from R7's four-lane partitions and put a buffer on nearly every scan
# hop.
repair_timing -hold -hold_margin [expr {$hold_margin + 8}] -max_utilization $max_utilization
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
global_connect
check_placement
estimate_parasitics -global_routing
report_corner_slack $reports/5_route_global_repaired.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/5_route_global_paths.txt

# Detailed routing takes most of the run, so it starts only from a global
# route that met timing, or nearly. Parasitics after detailed routing
# usually give back a few tens of ps.
set slow_scene [sta::find_scene slow]
set global_slack [sta::time_sta_ui [sta::worst_slack_scene $slow_scene max]]
if {$global_slack < $route_start_slack} {
  write_db $build/5_route_global.odb
  error [format "setup slack %.1f ps at global route, under %.0f ps" $global_slack $route_start_slack]
}

# Antennas
# The kit's technology LEF has no antenna rules, so this finds nothing
# unless the rules are added.
if {[check_antennas -report_file $reports/5_route_antennas_global.txt]} {
  repair_antennas -iterations 5 -ratio_margin 10
  detailed_placement -max_displacement $max_displacement
  check_placement
}

# Detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {[check_antennas -report_file $reports/5_route_antennas.txt]} {
  error "antenna violations after detailed routing, see $reports/5_route_antennas.txt"
}
if {$violations > 0} {
  write_db $build/5_route_failed.odb
  error "$violations routing violations, see $reports/5_route_drc.rpt"
}
if {![design_is_routed -verbose]} {
  error "some nets are not routed"
}

# Database before extraction, which drops the router's patches
write_db $build/5_route.odb
write_def $build/5_route.def

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner_name $corners {
  read_spef -corner $corner_name $build/5_route.spef
}
read_constraints_again $build/5_route.spef
report_corner_slack $reports/5_route_timing.txt
report_register_clocks $reports/5_route_clock.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/5_route_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/5_route_hold_paths.txt
utl::redirectFileBegin $reports/5_route_cells.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd
