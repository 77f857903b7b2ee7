# srp_top, scan shift

set clock_period 10000
# 40% of the shift period lies outside.
set west_budget 4000
set east_budget 4000
set scan_budget 4000
source [file join [file dirname [info script]] clocks.sdc]

# Shift holds every clock gate open and every scan flop on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
