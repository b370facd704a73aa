# post-route ECO: timing repair on extracted parasitics, incremental route and fill
set previous_stage 09_droute
set timing_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
source flow/parasitics.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set block [ord::get_db_block]
proc logic_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} continue
        dict set cells [$inst getName] $master
    }
    return $cells
}
set cells_before [logic_cells $block]

# timing on the routes' own parasitics
write_corner_parasitics $flow_dir/10_eco_routed
foreach corner $timing_corners { read_spef -corner $corner $flow_dir/10_eco_routed_${corner}.spef }
puts "before repair, functional mode"
report_worst_slack -max
report_worst_slack -min

# The fill comes out so that new cells find room. The decoupling cells stay where the
# router has already avoided them.
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}

# Setup and hold repair with the margins of the clock tree and global route stages:
# 0.1 ns of hold in the functional mode, then 0.05 ns in shift mode, whose constraints
# stay for the rest of the session. Setup is repaired to 0.1 ns, because the routes left
# release 4.7's first layout at +0.02 ns here (+0.33 ns at sign-off, against its 0.3 ns),
# on a path from the derotator into the pilot phase estimator that carries an earlier
# stage's hold buffers at its start.
global_route -start_incremental
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
report_worst_slack -max
report_worst_slack -min

read_sdc -mode shift constraints/shift.sdc
set_propagated_clock [all_clocks]
puts "shift mode"
report_worst_slack -min
repair_timing -hold -hold_margin 0.05
report_worst_slack -min

# what the repair changed
set added {}
set resized {}
set cells_after [logic_cells $block]
dict for {name master} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[dict get $cells_before $name] ne $master} {
        lappend resized $name
    }
}
set removed {}
dict for {name master} $cells_before {
    if {![dict exists $cells_after $name]} { lappend removed $name }
}
puts [format "eco: %d cells added, %d resized, %d removed" [llength $added] [llength $resized] [llength $removed]]
foreach name $added { puts "eco: added $name [dict get $cells_after $name]" }
foreach name $resized { puts "eco: resized $name [dict get $cells_before $name] -> [dict get $cells_after $name]" }
foreach name $removed { puts "eco: removed $name [dict get $cells_before $name]" }

# Every net on a new or resized cell is routed again, and so is any net whose wires the
# repair took away while trying a change that it then undid.
set moving [concat $added $resized]
set touched {}
foreach name $moving {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { dict set touched [$net getName] $net }
}
dict for {name net} $touched {
    if {[$net getSigType] in {POWER GROUND}} {
        dict unset touched $name
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts [format "eco: %d nets to route again" [dict size $touched]]

if {[llength $moving] + [llength $removed] + [dict size $touched] == 0} {
    puts "eco: nothing changed, the routes are kept as they are"
    global_route -end_incremental
} else {
    # only the new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $moving [$inst getName]] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $flow_dir/10_eco_drc.rpt -verbose 1
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $flow_dir/10_eco.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
    $flow_dir/final.v
