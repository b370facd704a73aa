# procedures shared by the ECO's placement, route and repair stages

# Cells of the release, as the patch stage left them. Only these are held in place.
proc read_release_cells {flow_dir} {
    set channel [open $flow_dir/release_cells.txt]
    set cells [dict create]
    foreach name [split [string trim [read $channel]] "\n"] { dict set cells $name 1 }
    close $channel
    return $cells
}

# Every fill cell comes out so that placement and repair see the free sites, and its name,
# cell, place and orientation are kept for restore_fill.
proc take_fill {block} {
    set taken {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
        lappend taken [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
    return $taken
}

# Fill that no cell overlaps now goes back under its own name, so that the layout outside the
# ECO's cells stays as it was. Returns the number of fill cells not put back.
proc restore_fill {block taken} {
    set spans [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} continue
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    dict for {y list} $spans { dict set spans $y [lsort -integer -index 0 $list] }
    set lost 0
    foreach fill $taken {
        lassign $fill name master_name x y orient
        set master [[ord::get_db] findMaster $master_name]
        set end [expr {$x + [$master getWidth]}]
        set overlap 0
        if {[dict exists $spans $y]} {
            foreach span [dict get $spans $y] {
                if {[lindex $span 0] >= $end} break
                if {[lindex $span 1] > $x} { set overlap 1; break }
            }
        }
        if {$overlap} { incr lost; continue }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $lost
}

# release cells locked, so that neither repair nor the detailed placer moves or resizes them
proc hold_release_cells {block release} {
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $release [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    return $held
}

proc free_release_cells {held} {
    foreach inst $held { $inst setPlacementStatus PLACED }
}

# worst setup and hold slack of each corner in the constraints read last
proc worst_slacks {label} {
    set slacks [dict create]
    foreach {check delay} {setup max hold min} {
        foreach corner $::timing_corners {
            set worst ""
            foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            dict set slacks $check $corner $worst
        }
    }
    puts [format "eco2: %s: setup %.3f ns slow, %.3f ns fast; hold %.3f ns slow, %.3f ns fast" $label \
        [dict get $slacks setup slow] [dict get $slacks setup fast] [dict get $slacks hold slow] [dict get $slacks hold fast]]
    return $slacks
}

# Signal nets of two pins or more that have no wires.
proc unrouted_nets {block} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    return $unrouted
}

# A routed stage ends with every signal net wired and no violation in the detailed router's
# report. Returns the number of violations, which is then 0.
proc require_clean_route {block report stage} {
    set unrouted [unrouted_nets $block]
    if {[llength $unrouted]} {
        error "eco2: $stage, [llength $unrouted] nets have no wires, such as [lindex $unrouted 0]"
    }
    if {![file exists $report]} { error "eco2: $stage, no router report $report" }
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    if {$violations} { error "eco2: $stage, $violations router violations in $report" }
    return $violations
}
