# Ports of srp_top

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Tied partition outputs
# The conditioner drives bits 8:4 of bs_fail_out low (its own fail bits are
# 3:0). Its timing view cannot show a constant, so tile 0 would have
# unclocked inputs there.
set_case_analysis 0 [get_pins {u_cond/bs_fail_out[4] u_cond/bs_fail_out[5] u_cond/bs_fail_out[6] u_cond/bs_fail_out[7] u_cond/bs_fail_out[8]}]

# Budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West stream, scan inputs and the static controls
set west_inputs [get_ports {in_valid in_config in_data in_channel in_bin in_window scan_in test_mode scan_en bist_mode}]
set_input_delay {*}$outside -max $west_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $west_budget [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# East stream and scan outputs
set east_outputs [get_ports {out_valid out_data scan_out}]
set_output_delay {*}$outside -max $east_budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
set_input_delay {*}$outside -max $east_budget [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# Reset
# rst_n is asynchronous at the pin and reaches only the first stage of the
# two-flop synchronizer, so it is bounded to one functional period and has no
# hold check. The input delay of 0 only gives the bound a start.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
