# srp_top, memory BIST at speed

set clock_period 889
set west_budget 355
set east_budget 445
# Scan ports outside shift, see ports.sdc
set scan_budget 222
source [file join [file dirname [info script]] clocks.sdc]

# BIST runs with scan off and the collars on their BIST commands.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_mode]

source [file join [file dirname [info script]] ports.sdc]
