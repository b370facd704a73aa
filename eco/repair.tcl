# setup and hold repair of the patched layout on its extracted parasitics, route and fill
set previous_stage route
set timing_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
source flow/parasitics.tcl
source eco/layout_edit.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set block [ord::get_db_block]
set release [read_release_cells $flow_dir]

proc logic_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} continue
        dict set cells [$inst getName] $master
    }
    return $cells
}

# timing on the patched routes' own parasitics
write_corner_parasitics $flow_dir/repair_routed
foreach corner $timing_corners { read_spef -corner $corner $flow_dir/repair_routed_${corner}.spef }
set cells_before [logic_cells $block]
worst_slacks "routed, functional mode"

# Setup and hold repair with the flow's margins: 0.1 ns of hold in the functional mode, then
# 0.05 ns in shift mode, whose constraints stay for the rest of the session. The fill is out
# so that new cells find room, and the release's cells are locked.
set taken_fill [take_fill $block]
set held [hold_release_cells $block $release]
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 0.1
set func [worst_slacks "repaired, functional mode"]

read_sdc -mode shift constraints/shift.sdc
set_propagated_clock [all_clocks]
worst_slacks "routed, shift mode"
repair_timing -hold -hold_margin 0.05
set shift [worst_slacks "repaired, shift mode"]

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
foreach name $added { puts "eco2: added [dict get $cells_after $name] $name" }
foreach name $resized { puts "eco2: resized $name [dict get $cells_before $name] -> [dict get $cells_after $name]" }
foreach name $removed { puts "eco2: removed [dict get $cells_before $name] $name" }

# Every net on a new or resized cell is routed again, and so is any net whose wires the
# repair took away while trying a change that it then undid.
set moving [concat $added $resized]
set touched {}
foreach name $moving {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { dict set touched [$net getName] $net }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

detailed_placement
free_release_cells $held
check_placement

global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $flow_dir/repair_drc.rpt -verbose 1

# the release's fill back where it fits, and new fill in the gaps left
set lost_fill [restore_fill $block $taken_fill]
filler_placement -prefix ECO2_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set violations [require_clean_route $block $flow_dir/repair_drc.rpt repair]
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts [format "eco2: repair, %d cells added, %d resized, %d removed, %d nets routed again, %d router violations, %d fill cells removed; setup %.3f ns (slow), hold %.3f ns (fast, functional), %.3f ns (fast, shift) before the route" \
    [llength $added] [llength $resized] [llength $removed] [dict size $touched] $violations $lost_fill \
    [dict get $func setup slow] [dict get $func hold fast] [dict get $shift hold fast]]

write_db $flow_dir/10_eco.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
    $flow_dir/final.v
