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
    # The chain grows from the pin towards the tree, each link after the one before, in a line
    # that runs inward from 20 um inside the core with 5 um between links. On one spot, off the
    # row of port buffers, 14 links and the pin wires that cross them left a single Metal2
    # gcell one track over.
    set core [ord::get_db_core]
    set die [$block getDieArea]
    set inside [expr {20.0 * $dbu}]
    set spacing [expr {5.0 * $dbu}]
    set edges [list \
        [expr {[$pin yCenter] - [$die yMin]}] 0 1 \
        [expr {[$die yMax] - [$pin yCenter]}] 0 -1 \
        [expr {[$pin xCenter] - [$die xMin]}] 1 0 \
        [expr {[$die xMax] - [$pin xCenter]}] -1 0]
    set nearest [lindex [lsort -real -index 0 [list {*}[lmap {distance step_x step_y} $edges {list $distance $step_x $step_y}]]] 0]
    lassign $nearest distance step_x step_y
    set chain_x [expr {min(max([$pin xCenter], [$core xMin] + $inside), [$core xMax] - $inside)}]
    set chain_y [expr {min(max([$pin yCenter], [$core yMin] + $inside), [$core yMax] - $inside)}]
    set before [mean_arrival $clock]
    set links 0
    set chain {}
    set chain_net $port
    while {$core_arrival - [mean_arrival $clock] > $chain_step / 2} {
        set location [list [expr {double($chain_x + $links * $step_x * $spacing) / $dbu}] \
            [expr {double($chain_y + $links * $step_y * $spacing) / $dbu}]]
        set link [insert_buffer -net $chain_net -buffer_cell sg13g2_buf_2 -buffer_name ${port}_delay -net_name ${port}_delay \
            -location $location]
        lappend chain $link
        set chain_net [get_nets -of_objects [get_pins [get_full_name $link]/X]]
        estimate_parasitics -placement
        incr links
    }
    # A link under dont_touch takes no buffer after it, so the chain is kept only once whole.
    foreach link $chain { set_dont_touch $link }
    puts [format "clock chain: %s %d buffers, mean arrival %.3f ns before, %.3f ns after, core tree %.3f ns" \
        $clock $links $before [mean_arrival $clock] $core_arrival]
}

# port budgets now count from the mean arrival of each tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup

# Both modes hold scan_en and scan_mode constant, so no repair times their change, and the
# setup repair above leaves scan flops, muxes and small buffers on the port nets a few microns
# from the pins. A delay cell between each pin and its whole tree gives the port the hold that
# the chip needs. The cells and the port nets are kept from later repairs, which would
# otherwise hang loads on the pins again.
set test_port_delays {}
foreach port {scan_en scan_mode} {
    set pin [[$block findBTerm $port] getBBox]
    set delay [insert_buffer -net [get_nets -of_objects [get_ports $port]] \
        -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name ${port}_delay -net_name ${port}_delayed \
        -location [list [expr {double([$pin xCenter]) / $dbu}] [expr {double([$pin yCenter]) / $dbu}]]]
    set_dont_touch $delay
    set_dont_touch [get_nets -of_objects [get_ports $port]]
    lappend test_port_delays $port [get_full_name $delay]

    # Both modes hold these ports constant, so no repair sees the fanout behind the delay
    # cell. Loads beyond the kit's limit of 8 are split into clusters along x, each behind a
    # buffer at its middle.
    set delay_inst [$block findInst [get_full_name $delay]]
    set loads [lmap iterm [[[$delay_inst findITerm X] getNet] getITerms] {
        if {[$iterm getInst] eq $delay_inst} continue
        lassign [[$iterm getInst] getLocation] x y
        list $x $y [$iterm getInst] [[$iterm getMTerm] getName]
    }]
    if {[llength $loads] > 8} {
        set clusters [expr {([llength $loads] + 7) / 8}]
        set size [expr {([llength $loads] + $clusters - 1) / $clusters}]
        set loads [lsort -integer -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set cluster [lrange $loads $first [expr {$first + $size - 1}]]
            set sum_x 0.0
            set sum_y 0.0
            set pins {}
            foreach load $cluster {
                lassign $load x y inst pin
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                lappend pins [get_pins [$inst getName]/$pin]
            }
            set buffer [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_2 \
                -buffer_name ${port}_branch -net_name ${port}_branch \
                -location [list [expr {$sum_x / [llength $cluster] / $dbu}] [expr {$sum_y / [llength $cluster] / $dbu}]]]
            set_dont_touch $buffer
        }
    }
}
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

foreach {port name} $test_port_delays {
    set delay [$block findInst $name]
    lassign [$delay getLocation] delay_x delay_y
    puts [format "%s: %s at (%.2f, %.2f) um, %d cell pins on the port net, %d behind the cell" $port \
        [$delay getName] [expr {double($delay_x) / $dbu}] [expr {double($delay_y) / $dbu}] \
        [llength [[[$block findBTerm $port] getNet] getITerms]] \
        [expr {[llength [[[$delay findITerm X] getNet] getITerms]] - 1}]]
}

# no net behind a test port's delay cell may drive more than 8 inputs
foreach net [$block getNets] {
    if {![string match {scan_*_delayed*} [$net getName]] && ![string match {scan_*_branch*} [$net getName]]} continue
    set inputs [expr {[llength [$net getITerms]] - 1}]
    if {$inputs > 8} { error "clock tree stage: [$net getName] drives $inputs inputs, over the fanout limit of 8" }
    puts [format "test port net %s: %d inputs" [$net getName] $inputs]
}

write_db $flow_dir/07_cts.odb
