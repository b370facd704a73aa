# maloja_sync scan shift mode, for the hand-off timing models only
source /opt/signoff/sdc.tcl

# The chip brings one tester clock to the four clock ports through its own tree. A model
# written with one clock on four ports relates every arc to the first of them, so each
# port gets a clock of its own here, all alike and in phase.
set shift_period 40.0
set shift_clocks {}
foreach port {cclk sclk dclk pclk} {
    set clock SHIFT_[string toupper $port]
    create_clock -name $clock -period $shift_period [get_ports $port]
    lappend shift_clocks $clock
}
set_clock_uncertainty -setup 1.2 [get_clocks $shift_clocks]
set_clock_uncertainty -hold 0.05 [get_clocks $shift_clocks]

# scan_mode and scan_en are left free, so the models carry their own arcs and, for the
# other ports, the worse of the shift and capture cycles at the tester clock

# loads and limits, without the input driver, which the model would count into every arc
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# every other port, the chip reset included, against the tester clock at cclk
set tester_inputs [all_inputs -no_clocks]
set tester_outputs [all_outputs]
set_input_delay {*}[at_mean_arrival SHIFT_CCLK] -max 10.0 $tester_inputs
set_input_delay {*}[at_mean_arrival SHIFT_CCLK] -min 0.0 $tester_inputs
set_output_delay {*}[at_mean_arrival SHIFT_CCLK] -max 10.0 $tester_outputs
set_output_delay {*}[at_mean_arrival SHIFT_CCLK] -min 0.0 $tester_outputs
