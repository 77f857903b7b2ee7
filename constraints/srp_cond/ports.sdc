# Ports of srp_cond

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

# Hold budgets of the chains
# A chain output must not change until 30 ps after the mean clock arrival, so
# the launching side pads its register-to-pin path where needed, which has
# the setup slack for it. A chain input then counts on 18 ps: those 30 ps and
# the 8 ps of hold uncertainty that the output already met, less 20 ps for
# the capturing level's clock arriving later than the launching level's at
# FF. Scan ports and the south controls, which come from the top's ports and
# its reset pipeline, keep 0.
set output_hold 30
set input_hold [expr {$output_hold + 8 - 20}]

# West chains, scan inputs and the south controls
set inputs [get_ports {*_in rst test_mode scan_en bist_mode}]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 [get_ports {scan_in* rst test_mode scan_en bist_mode}]
set_input_delay {*}$outside -min $input_hold [get_ports -regexp {(bc|cf|bi|bs|pw|smp)_.*_in.*}]

# East chains and scan outputs
set outputs [get_ports *_out]
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -min -$output_hold [get_ports -regexp {(bc|cf|bi|bs|pw)_.*_out.*}]
