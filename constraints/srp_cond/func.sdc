# srp_cond, functional mode

set clock_period 889
# Each port has 60% of the period outside the partition.
set port_budget 533
source [file join [file dirname [info script]] clocks.sdc]

# Scan and BIST are off in normal operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] ports.sdc]
