# the patch's cells placed beside the cells they connect, in room taken from the fill
set previous_stage patch
set timing_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
source eco/layout_edit.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set new_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { lappend new_cells $inst }
}

# Each new cell aims at the mean, over its signal nets, of the other pins' positions on the
# net, with the new cells at their own targets, repeated until the targets settle. The cells
# of a new cone then gather between the flops and ports they read, where targets from placed
# neighbours alone spread a deep cone over the whole unit. Clock, reset and scan enable pins
# on the release's nets span whole branches and do not count.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set is_new [dict create]
foreach inst $new_cells { dict set is_new [$inst getName] 1 }
proc only_new {net is_new} {
    foreach iterm [$net getITerms] {
        if {![dict exists $is_new [[$iterm getInst] getName]]} { return 0 }
    }
    return 1
}
set nets_of [dict create]
set fixed_of [dict create]
set movers_of [dict create]
foreach inst $new_cells {
    set name [$inst getName]
    dict set nets_of $name {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getName] in {CLK GCLK RESET_B SCE SCD} && ![only_new $net $is_new]} continue
        set net_name [$net getName]
        dict lappend nets_of $name $net_name
        if {[dict exists $fixed_of $net_name]} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        set movers {}
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[dict exists $is_new [$cell getName]]} {
                lappend movers [$cell getName]
            } elseif {[$cell getPlacementStatus] ni {NONE UNPLACED}} {
                lassign [center $cell] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        dict set fixed_of $net_name [list $sum_x $sum_y $count]
        dict set movers_of $net_name [lsort -unique $movers]
    }
}

# start from the placed pins on each cell's nets, or the mean of all of them
set target_of [dict create]
set all_x 0.0
set all_y 0.0
set all_count 0
dict for {net fixed} $fixed_of {
    lassign $fixed sum_x sum_y count
    set all_x [expr {$all_x + $sum_x}]
    set all_y [expr {$all_y + $sum_y}]
    incr all_count $count
}
if {!$all_count} { error "eco2: the new cells connect to no placed cell" }
foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net [dict get $nets_of [$inst getName]] {
        lassign [dict get $fixed_of $net] net_x net_y net_count
        set sum_x [expr {$sum_x + $net_x}]
        set sum_y [expr {$sum_y + $net_y}]
        incr count $net_count
    }
    if {!$count} {
        set sum_x $all_x
        set sum_y $all_y
        set count $all_count
    }
    dict set target_of [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set pass 0} {$pass < 60} {incr pass} {
    set next [dict create]
    dict for {name target} $target_of {
        set sum_x 0.0
        set sum_y 0.0
        set weight 0
        foreach net [dict get $nets_of $name] {
            lassign [dict get $fixed_of $net] net_x net_y count
            foreach other [dict get $movers_of $net] {
                if {$other eq $name} continue
                lassign [dict get $target_of $other] x y
                set net_x [expr {$net_x + $x}]
                set net_y [expr {$net_y + $y}]
                incr count
            }
            if {!$count} continue
            set sum_x [expr {$sum_x + $net_x / $count}]
            set sum_y [expr {$sum_y + $net_y / $count}]
            incr weight
        }
        dict set next $name [expr {$weight ? [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]] : $target}]
    }
    set target_of $next
}

# The fill comes out and the new cells start at their targets. The global placer then spreads
# them by wire length and timing, and the detailed placer takes them to free sites, while the
# release's cells are locked, which keeps them from being moved or resized.
set release [read_release_cells $flow_dir]
set taken_fill [take_fill $block]
set new_names {}
foreach inst $new_cells {
    lassign [dict get $target_of [$inst getName]] x y
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] \
        [expr {round($y - [[$inst getMaster] getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    lappend new_names [$inst getName]
}
set held [hold_release_cells $block $release]
global_placement -incremental -timing_driven

# A new clock gate and the buffer behind it go to the middle of the flops they clock, which
# keeps the branch's wires and its clock slew short. The placers leave them wherever the
# flops' data pulls, at one end of a branch that can span 400 um.
foreach name $new_names {
    set gate [$block findInst $name]
    if {$gate eq "NULL" || [[$gate getMaster] findMTerm GCLK] eq "NULL"} continue
    set buffer [lindex [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        expr {[$iterm getInst] eq $gate ? [continue] : [$iterm getInst]}
    }] 0]
    set x 0
    set y 0
    set flops 0
    foreach iterm [[[lindex [$buffer getITerms] [lsearch -exact [lmap term [$buffer getITerms] { [$term getMTerm] getIoType }] OUTPUT]] getNet] getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        lassign [center [$iterm getInst]] flop_x flop_y
        set x [expr {$x + $flop_x}]
        set y [expr {$y + $flop_y}]
        incr flops
    }
    if {!$flops} continue
    $buffer setLocation [expr {round($x / $flops)}] [expr {round($y / $flops)}]
    $gate setLocation [expr {round($x / $flops)}] [expr {round($y / $flops)}]
}
detailed_placement
set distance 0.0
set placed 0
foreach name $new_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [dict get $target_of $name] target_x target_y
    lassign [center $inst] x y
    set distance [expr {$distance + (abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}]
    incr placed
}

# The new logic is repaired here, on the placement's wire estimates, where the repair may size,
# buffer and rebuild it freely. On extracted wires it only changes a few cells at a time. Setup
# is repaired to 0.3 ns in hand, because the routes take about 0.1 ns of it.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement
worst_slacks "placed, before repair"
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.1
set slacks [worst_slacks "placed, after repair"]
detailed_placement
free_release_cells $held
check_placement

# fill back where no new cell stands
set lost_fill [restore_fill $block $taken_fill]
global_connect
check_placement

set repair_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $release [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr repair_cells }
}
puts [format "eco2: place, %d cells placed %.1f um from their first targets on average, %d cells after repair, %d fill cells removed; setup %.3f ns (slow), hold %.3f ns (fast) on estimates" \
    [llength $new_cells] [expr {$distance / max(1, $placed)}] $repair_cells $lost_fill \
    [dict get $slacks setup slow] [dict get $slacks hold fast]]

write_db $flow_dir/place.odb
