# srp_tile, memory BIST at speed

set clock_period 889
# Each port has 60% of the period outside the partition.
set port_budget 533
source [file join [file dirname [info script]] clocks.sdc]

# BIST runs with scan off and the collars on their BIST commands.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_mode]

source [file join [file dirname [info script]] ports.sdc]

# tile_id is tied off at the top and never changes while the clock runs. It
# ends at the enables of the configuration words' clock gates, whose clock
# pins sit some 150 ps up the tree from the registers that the port budget
# counts from, so its setup paths are left out here. Shift mode still times
# them, at 10 ns, and the hold check stays.
set_false_path -setup -from [get_ports tile_id]
