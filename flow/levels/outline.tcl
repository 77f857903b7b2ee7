# Outline shared by every level

# Every partition core has the same rows. At two lanes 558 rows are the
# fewest for which the channels of the 5:2 die come out at least 6 um wide
# (specification, Outline and placement). Four lanes keep release 1.1's rows.
set partition_rows [dict get {2 558 4 612} $::env(LANES)]

# Starting utilization of each partition core and of the top's two regions
set start_utilization 0.52

# Standard cells keep this far from a memory's pins
set pin_keepout 10
