# clock trees, then setup and hold repair at the slow and fast corners
set previous_stage 06_stitch
set timing_corners {slow fast}
source flow/setup.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
estimate_parasitics -placement

# The core gate drives most of the core clock's registers and all six pilot strips. It
# moves to the middle of its loads, so that no branch below it is longer than needed.
set block [ord::get_db_block]
set core_gate [$block findInst u_core_gate.u_cell]
set sum_x 0.0
set sum_y 0.0
set loads 0
foreach pin [[[$core_gate findITerm GCLK] getNet] getITerms] {
    if {[$pin isOutputSignal]} continue
    set location [$pin getAvgXY]
    set sum_x [expr {$sum_x + [lindex $location 1]}]
    set sum_y [expr {$sum_y + [lindex $location 2]}]
    incr loads
}
$core_gate setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
detailed_placement

# One tree for each clock port, from the root gate next to it. The kit's fanout limit of 8
# holds on clock nets too, so leaf clusters take at most 8 sinks. The skew bound keeps the
# builder from spending skew on data paths, and with it the insertion delay.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3
report_cts

# port budgets now count from the mean arrival of each tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold is repaired with 0.1 ns in hand, which the SRAM inputs need at the fast corner.
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

report_worst_slack -max
report_worst_slack -min
report_clock_latency

write_db $flow_dir/07_cts.odb
