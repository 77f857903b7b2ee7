# Ports of srp_tile

# Drivers and loads
# The timing views are written without drivers, because write_timing_model
# would count the clock port's driver into every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West chains, scan inputs and the south controls
set inputs [get_ports {*_in rst test_mode scan_en bist_mode tile_id}]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# East chains and scan outputs
set outputs [get_ports *_out]
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
