# Ports of srp_top

# Drivers and loads
# The timing views are written without drivers, because write_timing_model
# would count the clock port's driver into every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Tied partition outputs
# The conditioner drives bits 8:4 of bs_fail_out low (its own fail bits are
# 3:0). Its timing view cannot show a constant, so tile 0 would have
# unclocked inputs there.
set_case_analysis 0 [get_pins {u_cond/bs_fail_out[4] u_cond/bs_fail_out[5] u_cond/bs_fail_out[6] u_cond/bs_fail_out[7] u_cond/bs_fail_out[8]}]

# Budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West stream and the static controls
set west_inputs [get_ports {in_valid in_config in_data in_channel in_bin in_window test_mode scan_en bist_mode}]
set_input_delay {*}$outside -max $west_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $west_budget [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# East stream
set east_outputs [get_ports {out_valid out_data}]
set_output_delay {*}$outside -max $east_budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
set_input_delay {*}$outside -max $east_budget [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# Scan ports
# In shift they have 40% of the period outside, as every port. In func and
# bist they carry nothing: scan_en is 0, so the flops ignore their scan
# inputs, and scan_out is not read. They keep a bound there all the same.
# A top scan port has no register of its own: its path runs straight to or
# from a partition's scan port, which keeps 40% of the period inside, across
# up to 420 um of the die, about 220 ps of wire and repeaters (4_cts of the
# first routed top). What is left outside, after 27 ps of uncertainty and
# some skew, is 25% of the period, 222 ps.
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Reset
# rst_n is asynchronous at the pin and reaches only the first stage of the
# two-flop synchronizer, so it is bounded to one functional period and has no
# hold check. The input delay of 0 only gives the bound a start.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
