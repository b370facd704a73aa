# maloja_sync scan shift mode
source /opt/signoff/sdc.tcl

# one tester clock on all four clock ports
set shift_period 40.0
create_clock -name SHIFT_CLK -period $shift_period [get_ports {cclk sclk dclk pclk}]
set_clock_uncertainty -setup 1.2 [get_clocks SHIFT_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks SHIFT_CLK]

# shift mode: chains enabled, clock gates open, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers, loads and limits
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# every other port, the chip reset included, against the tester clock
set tester_inputs [all_inputs -no_clocks]
set tester_outputs [all_outputs]
set_input_delay {*}[at_mean_arrival SHIFT_CLK] -max 10.0 $tester_inputs
set_input_delay {*}[at_mean_arrival SHIFT_CLK] -min 0.0 $tester_inputs
set_output_delay {*}[at_mean_arrival SHIFT_CLK] -max 10.0 $tester_outputs
set_output_delay {*}[at_mean_arrival SHIFT_CLK] -min 0.0 $tester_outputs
