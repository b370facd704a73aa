# maloja_sync functional mode
source /opt/signoff/sdc.tcl

# core clock, 150 MHz
set cclk_period 6.667
create_clock -name CCLK -period $cclk_period [get_ports cclk]
set_clock_uncertainty -setup 0.2222 [get_clocks CCLK]
set_clock_uncertainty -hold 0.05 [get_clocks CCLK]

# sample clock, 100 MHz
set sclk_period 10.0
create_clock -name SCLK -period $sclk_period [get_ports sclk]
set_clock_uncertainty -setup 0.3333 [get_clocks SCLK]
set_clock_uncertainty -hold 0.05 [get_clocks SCLK]

# decoder clock
set dclk_period 8.0
create_clock -name DCLK -period $dclk_period [get_ports dclk]
set_clock_uncertainty -setup 0.24 [get_clocks DCLK]
set_clock_uncertainty -hold 0.05 [get_clocks DCLK]

# register bus clock
set pclk_period 20.0
create_clock -name PCLK -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks PCLK]
set_clock_uncertainty -hold 0.05 [get_clocks PCLK]

# functional mode: scan off, every clock gate and reset synchronizer in its normal path
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers, loads and limits
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# sample input, west edge
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}[at_mean_arrival SCLK] -max 4.4 $sample_inputs
set_input_delay {*}[at_mean_arrival SCLK] -min 0.0 $sample_inputs

# symbol output and ready, east edge
set symbol_outputs [get_ports {sym_valid sym_i[*] sym_q[*] sym_sof sym_pilot}]
set_output_delay {*}[at_mean_arrival DCLK] -max 3.6 $symbol_outputs
set_output_delay {*}[at_mean_arrival DCLK] -min 0.0 $symbol_outputs
set_input_delay {*}[at_mean_arrival DCLK] -max 3.6 [get_ports sym_ready]
set_input_delay {*}[at_mean_arrival DCLK] -min 0.0 [get_ports sym_ready]

# register bus, south edge
set bus_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set bus_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}[at_mean_arrival PCLK] -max 10.0 $bus_inputs
set_input_delay {*}[at_mean_arrival PCLK] -min 0.0 $bus_inputs
set_output_delay {*}[at_mean_arrival PCLK] -max 10.0 $bus_outputs
set_output_delay {*}[at_mean_arrival PCLK] -min 0.0 $bus_outputs

# scan ports, idle in this mode, at a quarter of the 135 MHz grade's period of their clock
# Each scan input enters one chain, which stays within one domain, so its budget counts
# against the clock of the flop that it reaches. Before the chains are stitched the
# inputs reach nothing and count against CCLK.
set scan_controls [get_ports {scan_mode scan_en}]
# Their budgets stay in nanoseconds when the grade shortens CCLK and SCLK: a quarter of
# 7.407 ns on CCLK and of 11.111 ns on SCLK, more than the quarter of the new periods that
# the limits ask at least (specification, section 150 MHz speed grade).
set scan_budgets {CCLK 1.85175 SCLK 2.77775 DCLK 2.0 PCLK 5.0}
set scan_budget [dict get $scan_budgets CCLK]
set_input_delay {*}[at_mean_arrival CCLK] -max $scan_budget $scan_controls
set_input_delay {*}[at_mean_arrival CCLK] -min 0.0 $scan_controls
foreach port [get_ports {scan_in[*]}] {
    set chain_clock CCLK
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
        foreach clock [get_property $clock_pin clocks] { set chain_clock [get_name $clock] }
    }
    set chain_budget [dict get $scan_budgets $chain_clock]
    set_input_delay {*}[at_mean_arrival $chain_clock] -max $chain_budget $port
    set_input_delay {*}[at_mean_arrival $chain_clock] -min 0.0 $port
}
set_output_delay {*}[at_mean_arrival CCLK] -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival CCLK] -min 0.0 [get_ports {scan_out[*]}]

# crossings
# The first stage of every two-stage synchronizer takes a signal of another clock. Its
# wire is bounded at 5 ns, under the shortest period, so the bits of a Gray pointer
# never land two steps apart, and hold is not checked across the crossing.
set crossing_bound 5.0
set synchronizer_owners {}
foreach cell [get_cells -hierarchical *.data_out*] {
    set name [get_full_name $cell]
    dict set synchronizer_owners [string range $name 0 [string last .data_out $name]-1] 1
}
set synchronizer_inputs {}
foreach cell [get_cells -hierarchical *.stage1*] {
    set name [get_full_name $cell]
    if {[dict exists $synchronizer_owners [string range $name 0 [string last .stage1 $name]-1]]} {
        lappend synchronizer_inputs [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
}
set_max_delay $crossing_bound -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# A module that owns such a synchronizer and holds a word (hold, captured) keeps it still
# from the request until the acknowledge returns, and the far side loads it (shadow, value)
# only after the request has passed the synchronizer. Its wires get the same bound.
set crossing_modules {}
foreach owner [dict keys $synchronizer_owners] {
    dict set crossing_modules [string range $owner 0 [string last . $owner]-1] 1
}
set held_words {}
set landed_words {}
foreach cell [get_cells -hierarchical {*.hold* *.captured* *.shadow* *.value*}] {
    if {![regexp {^(.*)\.(hold|captured|shadow|value)(\\?\[|\$|$)} [get_full_name $cell] -> module word]} continue
    if {![dict exists $crossing_modules $module]} continue
    if {$word in {hold captured}} {
        lappend held_words $cell
    } else {
        lappend landed_words [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
}
set_max_delay $crossing_bound -ignore_clock_latency -from $held_words -to $landed_words
set_false_path -hold -from $held_words -to $landed_words

# The chip reset is asynchronous and reaches only the reset synchronizers here, whose
# two stages absorb a release near a clock edge. Bound its wire like a crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
