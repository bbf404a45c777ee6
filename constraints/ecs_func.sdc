# CLOCK
# The speed grade sets the period in ps through CLOCK_PERIOD: 1066.667 for
# the 937.5 MHz grade and 1000 for the 1.0 GHz one (ecs_g1000).
set clock_period [expr {[info exists ::env(CLOCK_PERIOD)] ? $::env(CLOCK_PERIOD) : 1066.667}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Hold scan_en low so that the scan muxes and the test enables of the clock
# gates pass the functional data and enables only.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view, so their arcs get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# PORT BUDGETS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Depth channel
set depth_inputs [get_ports {depth_valid depth_data[*]}]
set depth_outputs [get_ports depth_ready]
set_input_delay {*}$outside -max 425 $depth_inputs
set_input_delay {*}$outside -min 0 $depth_inputs
set_output_delay {*}$outside -max 425 $depth_outputs
set_output_delay {*}$outside -min 0 $depth_outputs

# Credit request lanes
set request_inputs [get_ports {req0_valid req0_data[*] req1_valid req1_data[*]}]
set request_outputs [get_ports {req0_ready req1_ready}]
set_input_delay {*}$outside -max 530 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 530 $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# Credit messages
set credit_inputs [get_ports crd_ready]
set credit_outputs [get_ports {crd_valid crd_data[*]}]
set_input_delay {*}$outside -max 530 $credit_inputs
set_input_delay {*}$outside -min 0 $credit_inputs
set_output_delay {*}$outside -max 530 $credit_outputs
set_output_delay {*}$outside -min 0 $credit_outputs

# Reset and test
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set control_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 530 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 530 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
