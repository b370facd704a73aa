# scan_en's change against the tester clock, for the ECO on release 1.0 only

# Sign-off holds scan_en constant in both modes, so nothing else times its change. It is left
# free here, with the chains open as in shift mode.
create_clock -name SHIFT_CLK -period 40.0 [get_ports {cclk sclk dclk pclk}]
set_clock_uncertainty -setup 1.2 [get_clocks SHIFT_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks SHIFT_CLK]
set_case_analysis 1 [get_ports scan_mode]

# edge and derates as the hand-off models are read
set_input_transition 0.1 [get_ports scan_en]
set_load 0.020 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The chip launches scan_en from a register whose clock is balanced to the block's earliest
# register, as the port timing tables count, so the budget refers to that register's clock
# pin. Before the tree is built there is no such register and the budget refers to the port.
set earliest_register {}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set earliest_arrival {}
    foreach pin [all_registers -clock SHIFT_CLK -edge_triggered -clock_pins] {
        if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [get_property $pin arrival_min_rise]
        if {$earliest_arrival eq "" || $arrival < $earliest_arrival} {
            set earliest_arrival $arrival
            set earliest_register $pin
        }
    }
}
set reference [expr {[llength $earliest_register] ? [list -reference_pin $earliest_register] : {}}]
set_input_delay -clock SHIFT_CLK {*}$reference -min 0.0 [get_ports scan_en]
set_input_delay -clock SHIFT_CLK {*}$reference -max 10.0 [get_ports scan_en]
