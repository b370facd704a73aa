# decoupling cells, detailed route and fill
set previous_stage 08_groute
set timing_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
read_guides $flow_dir/08_groute.guide

# Decoupling cells go in before the router, which then routes around their Metal1; placed
# after routing, as fill, they break the Metal1 spacing rule (M1.b). Their capacitance is
# the gate oxide of their two transistors, from the oxide thickness of the kit's models
# (about 15 and 17 fF per um2). The 750 pF target is about four times the capacitance that
# switches in one CCLK cycle (40 mW at 1.2 V and 150 MHz), and leaves the denser rows of the
# compact outline room for the ECO stage's cells.
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap 750 -cells {sg13g2_decap_8 0.048 sg13g2_decap_4 0.024} -net VDD
global_connect
check_placement

set decap_count 0
set decap_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_decap_* [$master getName]]} continue
    incr decap_count
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "decoupling cells: %d, %.0f um2" $decap_count $decap_area]

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $flow_dir/09_droute_drc.rpt -verbose 1
if {![file exists $flow_dir/09_droute_drc.rpt] || [file size $flow_dir/09_droute_drc.rpt] > 0} {
    error "detailed route: violations left or no report, see $flow_dir/09_droute_drc.rpt"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $flow_dir/09_droute.odb
