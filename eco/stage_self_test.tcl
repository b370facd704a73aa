# Bad inputs for the checks of the ECO's place, route and repair stages, one a session, named by
# ECO2_STAGE_CASE (make eco2-self-test):
#   wires   the ECO's routed database with the wires of one signal net taken away, which the
#           routed stages' check must refuse
#   report  the same database whole, with a router report that lists one violation, which the
#           check must refuse
#   place   the patch stage's database with every new cell cut from its signal nets, written for
#           the place stage, whose check must then refuse it
set case $::env(ECO2_STAGE_CASE)
set previous_stage [expr {$case eq "place" ? "patch" : "route"}]
source flow/setup.tcl
source eco/layout_edit.tcl
set block [ord::get_db_block]

if {$case eq "wires"} {
    set cut ""
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        odb::dbWire_destroy [$net getWire]
        set cut [$net getName]
        break
    }
    if {$cut eq ""} { error "eco2 self-test: no routed signal net to cut" }
    puts "eco2 self-test: the wires of $cut taken away"
    require_clean_route $block $flow_dir/route_drc.rpt route
} elseif {$case eq "report"} {
    set channel [open $flow_dir/bad_drc.rpt w]
    puts $channel "violation type: Short"
    puts $channel "\tsrcs: net:self_test"
    close $channel
    require_clean_route $block $flow_dir/bad_drc.rpt route
} elseif {$case eq "place"} {
    set cut 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {NONE UNPLACED}} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            $iterm disconnect
            incr cut
        }
    }
    if {!$cut} { error "eco2 self-test: the patch stage's database has no new cell" }
    puts "eco2 self-test: $cut pins of new cells cut from their nets"
    write_db $flow_dir/patch.odb
} else {
    error "eco2 self-test: no case $case"
}
