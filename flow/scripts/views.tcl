# Abstract and timing view of a finished partition

source flow/scripts/load.tcl
read_db $build/6_final.odb

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
} else {
  # Without drivers, which write_timing_model would add to every arc
  set ::timing_views 1
  set ::clock_tree_built 1
  read_constraints
  read_spef $build/6_final.spef
  write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
}
