# incremental global route and detailed route of the nets the patch changed
set previous_stage place
source flow/setup.tcl
source eco/layout_edit.tcl

set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The nets to route again: those whose pins the patch changed, every net of a cell that is not
# the release's, and any net that the repair left without wires.
set channel [open $flow_dir/patch_nets.txt]
set touched [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
close $channel
set release [read_release_cells $flow_dir]
foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { dict set touched [$net getName] $net }
}

global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set rerouted [dict size $touched]
global_route -end_incremental -congestion_report_file $flow_dir/route_congestion.rpt
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $flow_dir/route_drc.rpt -verbose 1

# every signal net of two pins or more has its wires, and the router left no violation
set violations [require_clean_route $block $flow_dir/route_drc.rpt route]
puts "eco2: route, $rerouted nets routed again, $violations router violations"

write_db $flow_dir/route.odb
