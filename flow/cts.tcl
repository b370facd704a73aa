# clock trees, then setup and hold repair at the slow and fast corners
set previous_stage 06_stitch
set timing_corners {slow fast}
source flow/setup.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
estimate_parasitics -placement

# One tree for each clock port, from the root gate next to it. The kit's fanout limit of 8
# holds on clock nets too, so leaf clusters take at most 8 sinks. No buffer distance is
# given: at 160 um the builder made the core tree 27 levels deep (3.4 ns).
clock_tree_synthesis -sink_clustering_size 8 {*}$clock_tree_options
report_cts

# In shift mode one tester clock drives all four trees, and paths between the domains are
# timed. The register bus, sample and decoder trees are shallower than the core tree, so a
# chain of buffers after each of their clock ports brings their mean arrival at the slow
# corner to within half a buffer of the core tree's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_arrival [mean_arrival CCLK]
set chain_step 0.08
foreach {clock port} {SCLK sclk DCLK dclk PCLK pclk} {
    set pin [[$block findBTerm $port] getBBox]
    set location [list [expr {double([$pin xCenter]) / $dbu}] [expr {double([$pin yCenter]) / $dbu}]]
    set before [mean_arrival $clock]
    set links 0
    while {$core_arrival - [mean_arrival $clock] > $chain_step / 2} {
        set link [insert_buffer -net $port -buffer_cell sg13g2_buf_2 -buffer_name ${port}_delay -net_name ${port}_delay \
            -location $location]
        set_dont_touch $link
        estimate_parasitics -placement
        incr links
    }
    puts [format "clock chain: %s %d buffers, mean arrival %.3f ns before, %.3f ns after, core tree %.3f ns" \
        $clock $links $before [mean_arrival $clock] $core_arrival]
}

# port budgets now count from the mean arrival of each tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup

# Both modes hold scan_en constant, so no repair times its change, and the setup repair
# above leaves scan flops and small buffers on the port net a few microns from the pin.
# A delay cell between the pin and the whole tree gives scan_en the hold that the chip
# needs. It and the port net are kept from later repairs, which would otherwise hang
# loads on the pin again.
set scan_en_pin [[$block findBTerm scan_en] getBBox]
set scan_en_delay [insert_buffer -net [get_nets -of_objects [get_ports scan_en]] \
    -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name scan_en_delay -net_name scan_en_delayed \
    -location [list [expr {double([$scan_en_pin xCenter]) / $dbu}] [expr {double([$scan_en_pin yCenter]) / $dbu}]]]
set_dont_touch $scan_en_delay
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
estimate_parasitics -placement

# Hold is repaired with 0.1 ns in hand, which the SRAM inputs need at the fast corner.
repair_timing -hold -hold_margin 0.1
report_worst_slack -max
report_worst_slack -min

# Shift mode times the paths between domains, the scan ports and the chip reset against
# the one tester clock. Its hold is repaired last, under its own constraints, which replace
# the functional ones for the rest of the session.
read_sdc -mode shift constraints/shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 0.05
report_worst_slack -min
report_clock_latency

detailed_placement
check_placement

set scan_en_delay [$block findInst [get_full_name $scan_en_delay]]
lassign [$scan_en_delay getLocation] delay_x delay_y
puts [format "scan_en: %s at (%.2f, %.2f) um, %d cell pins on the port net, %d behind the cell" \
    [$scan_en_delay getName] [expr {double($delay_x) / $dbu}] [expr {double($delay_y) / $dbu}] \
    [llength [[[$block findBTerm scan_en] getNet] getITerms]] \
    [expr {[llength [[[$scan_en_delay findITerm X] getNet] getITerms]] - 1}]]

write_db $flow_dir/07_cts.odb
