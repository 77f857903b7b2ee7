# srp_top for the flow, with the test controls free so that every mode is repaired

set clock_period 889
set west_budget 355
set east_budget 445
# Scan ports outside shift, see ports.sdc
set scan_budget 222
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]

# Inputs against flat timing
# Flat timing counts the port budgets from the mean clock arrival at every
# level's registers. Most of them are partition registers, which come some
# 20 ps after the top's own (19.2 ps at SS in R13), because the top is
# balanced to the partitions' port registers and those are clocked early.
# The flow gives the top's inputs that difference less than sign-off does.
# It is worked out from the partitions' views and, once built, the tree
# (flat_margin in flow/scripts/load.tcl).
set_input_delay {*}$outside -max [expr {$west_budget + $::flat_margin}] $west_inputs
set_input_delay {*}$outside -max [expr {$east_budget + $::flat_margin}] [get_ports out_ready]

# The test controls are constants in every mode that sign-off times, except
# bist_mode in shift at 10 ns. Their own setup paths at 889 ps are therefore
# left out, while the paths through the scan and BIST muxes stay timed.
set_false_path -setup -from [get_ports {test_mode scan_en bist_mode}]

# Ideal clocks before the tree
# Until the top's tree is built, its own registers and its port budgets are
# given the mean arrival at the partitions' port registers at the slow
# corner, which the spine later balances them to, and the partitions' clock
# pins none, because their timing views hold their own trees. Propagated
# clocks then replace these latencies.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set port_arrivals [lmap partition {srp_cond srp_tile} {lindex [partition_clock $partition] 0}]
  set_clock_latency [expr {([lindex $port_arrivals 0] + [lindex $port_arrivals 1]) / 2}] [get_clocks clk]
  set_clock_latency 0 [get_pins {u_cond/clk u_tile0/clk u_tile1/clk u_tile2/clk u_tile3/clk}]
}
