# srp_tile for the flow, with the test controls free so that every mode is repaired

set clock_period 889
# Each port has 60% of the period outside the partition.
set port_budget 533
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]

# The test controls are constants in every mode that sign-off times, except
# bist_mode in shift at 10 ns. Their own setup paths at 889 ps are therefore
# left out, while the paths through the scan and BIST muxes stay timed.
set_false_path -setup -from [get_ports {test_mode scan_en bist_mode}]

# tile_id is tied off at the top, and its setup paths are left out as in
# func.sdc and bist.sdc.
set_false_path -setup -from [get_ports tile_id]
