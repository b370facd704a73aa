# global route, antenna repair and the timing on global routes
set previous_stage 07_cts
set timing_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl

# Signals and clocks route on Metal2 to Metal5 and reach cell pins on Metal1. TopMetal1
# holds only the grid, and TopMetal2 is left to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 carries most pin access under the rows, so the router sees 40 % of it; Metal3
# keeps half and the upper layers nearly all. At a third, single gcells of the denser
# compact outline stayed one Metal2 track over.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The router writes its congestion report only when it leaves markers, so an old one goes
# first. The stage fails when the first route ends with overflow, unless the router tells that
# real tracks remain on every edge over its adjusted capacity (routable_overflow). Detailed
# routing's violation count is checked after that stage.
file delete $flow_dir/congestion.rpt
tee -variable route_log "global_route -congestion_report_file $flow_dir/congestion.rpt -verbose"
set overflow {}
foreach line [split $route_log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
        set overflow $total
    }
}
if {$overflow eq ""} { error "global route: no congestion total in the router's report" }
if {$overflow > 0} {
    if {![routable_overflow $route_log $overflow]} {
        error "global route: $overflow tracks of overflow, see $flow_dir/congestion.rpt"
    }
    puts "global route: $overflow tracks over the adjusted capacity, with free tracks left"
} else {
    puts "global route: no overflow"
}

# Diodes go on every net over the antenna ratios, with 30 % margin for the detailed routes.
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_placement
check_antennas

# Hold repair on the global routes' wires, which differ from the placement's estimates most
# on short nets, first in the functional mode and then in shift mode, whose constraints
# stay for the rest of the session. The routes follow the new cells incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin 0.1
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

read_sdc -mode shift constraints/shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $flow_dir/08_groute.guide
write_db $flow_dir/08_groute.odb
