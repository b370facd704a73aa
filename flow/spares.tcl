# spare cell groups for metal-only fixes, fixed in free rows before the logic is placed
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# One group, sized on the gates that release 3.1's functional ECO needed, with the buffers
# and delay cells that its repair took for drive and hold.
set spare_logic {
    sg13g2_sdfrbpq_1 3 sg13g2_slgcp_1 1 sg13g2_buf_8 1
    sg13g2_buf_1 4 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 2
    sg13g2_inv_1 3 sg13g2_nand2_1 2 sg13g2_nor2_1 3 sg13g2_nand2b_1 1
    sg13g2_xor2_1 1 sg13g2_xnor2_1 2 sg13g2_o21ai_1 3 sg13g2_a21oi_1 2 sg13g2_a22oi_1 2
    sg13g2_nor3_1 1 sg13g2_a221oi_1 1
}
set tie_low sg13g2_tielo
set tie_high sg13g2_tiehi
set tie_fanout 8
set high_pins {RESET_B}
foreach master [concat [dict keys $spare_logic] $tie_low $tie_high] {
    if {[$db findMaster $master] eq "NULL"} { error "spares: cell $master is missing from the library" }
}

# clearances in um
set edge_clearance 20.0
set pin_clearance 40.0
set group_clearance 10.0
set halo_clearance 30.0

proc microns {value} { return [expr {double($value) / $::dbu}] }
proc units {value} { return [expr {round($value * $::dbu)}] }

# Cells in placing order, each tie cell ahead of the first load on its net. A tie net
# takes at most the library's fanout limit of loads.
proc group_cells {prefix} {
    global spare_logic tie_low tie_high tie_fanout high_pins db
    set cells {}
    set high_loads 0
    set low_loads $tie_fanout
    set low_ties 0
    dict for {master count} $spare_logic {
        set short [string range $master 7 end]
        for {set index 0} {$index < $count} {incr index} {
            set pins {}
            foreach mterm [[$db findMaster $master] getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                set pin [$mterm getName]
                if {$pin in $high_pins} {
                    if {$high_loads == 0} { lappend cells [list ${prefix}_tiehi_0 $tie_high ${prefix}_high_0 {}] }
                    if {[incr high_loads] > $tie_fanout} { error "spares: more than $tie_fanout inputs tied high in a group" }
                    lappend pins $pin ${prefix}_high_0
                } else {
                    if {$low_loads == $tie_fanout} {
                        lappend cells [list ${prefix}_tielo_$low_ties $tie_low ${prefix}_low_$low_ties {}]
                        incr low_ties
                        set low_loads 0
                    }
                    incr low_loads
                    lappend pins $pin ${prefix}_low_[expr {$low_ties - 1}]
                }
            }
            lappend cells [list ${prefix}_${short}_$index $master {} $pins]
        }
    }
    return $cells
}

# Two rows a group: the first row takes cells until it holds about half the width.
proc split_rows {cells} {
    global db
    set total 0
    foreach cell $cells { incr total [[$db findMaster [lindex $cell 1]] getWidth] }
    set first {}
    set width 0
    set index 0
    foreach cell $cells {
        set cell_width [[$db findMaster [lindex $cell 1]] getWidth]
        if {abs(2 * ($width + $cell_width) - $total) > abs(2 * $width - $total)} break
        lappend first $cell
        incr width $cell_width
        incr index
    }
    return [list $first [lrange $cells $index end] [expr {max($width, $total - $width)}]]
}

proc subtract {intervals low high} {
    set result {}
    foreach interval $intervals {
        lassign $interval start end
        if {$high <= $start || $low >= $end} { lappend result $interval; continue }
        if {$low > $start} { lappend result [list $start $low] }
        if {$high < $end} { lappend result [list $high $end] }
    }
    return $result
}

proc intersect {first second} {
    set result {}
    foreach a $first {
        foreach b $second {
            set start [expr {max([lindex $a 0], [lindex $b 0])}]
            set end [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$end > $start} { lappend result [list $start $end] }
        }
    }
    return $result
}

# pins from the database once they are placed, else from the pin table that the next
# stage places them by
set pin_places {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        dict lappend pin_places [$bterm getName] [list [microns [$box xCenter]] [microns [$box yCenter]]]
    }
}
proc record_pin {args} {
    dict lappend ::pin_places [dict get $args -pin_name] [dict get $args -location]
}
if {![dict size $pin_places] && [file exists flow/pin_positions.tcl]} {
    set reader [interp create -safe]
    interp alias $reader place_pin {} record_pin
    $reader invokehidden source flow/pin_positions.tcl
    interp delete $reader
}
if {![dict size $pin_places]} { error "spares: no block pin is placed and no pin table was found" }

# boxes no spare may overlap: macros, every blockage and the surroundings of the pins
set blocked {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pin_reach [units $pin_clearance]
dict for {name places} $pin_places {
    foreach place $places {
        lassign $place x y
        lappend blocked [list [expr {[units $x] - $pin_reach}] [expr {[units $y] - $pin_reach}] \
            [expr {[units $x] + $pin_reach}] [expr {[units $y] + $pin_reach}]]
    }
}

# The grid's groups keep 30 um off the macro halos, since the rows along the strips' and
# FIFOs' pin sides hold their read registers, on the tightest setup paths.
set halo_reach [units $halo_clearance]
set halo_keepout {}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq "NULL"} continue
    set box [$blockage getBBox]
    lappend halo_keepout [list [expr {[$box xMin] - $halo_reach}] [expr {[$box yMin] - $halo_reach}] \
        [expr {[$box xMax] + $halo_reach}] [expr {[$box yMax] + $halo_reach}]]
}
if {![llength $halo_keepout]} { error "spares: no macro halo blockage found" }

# row segments by height, clipped to the core less the edge clearance
set edge [units $edge_clearance]
set site_origin [$core xMin]
set site_width 0
set row_height 0
set row_orient {}
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$core yMin] + $edge || [$box yMax] > [$core yMax] - $edge} continue
    set start [expr {max([$box xMin], [$core xMin] + $edge)}]
    set end [expr {min([$box xMax], [$core xMax] - $edge)}]
    if {$end <= $start} continue
    dict lappend row_spans [$box yMin] [list $start $end]
    dict set row_orient [$box yMin] [$row getOrient]
    set site_width [[$row getSite] getWidth]
    set row_height [$box dy]
}
if {![dict size $row_spans]} { error "spares: no row lies [format %.0f $edge_clearance] um inside the core" }

proc free_spans {y} {
    global row_spans row_height blocked
    set spans [dict get $row_spans $y]
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$y0 < $y + $row_height && $y1 > $y} { set spans [subtract $spans $x0 $x1] }
    }
    return $spans
}

# The nearest place to a target where two rows stacked are free over the group's width,
# as {x y distance} in database units.
proc nearest_place {target_x target_y width} {
    global row_spans row_height site_origin site_width
    set best {}
    foreach y [lsort -integer [dict keys $row_spans]] {
        set above [expr {$y + $row_height}]
        if {![dict exists $row_spans $above]} continue
        foreach span [intersect [free_spans $y] [free_spans $above]] {
            lassign $span start end
            if {$end - $start < $width} continue
            set x [expr {min(max($target_x - $width / 2, $start), $end - $width)}]
            set x [expr {$site_origin + (($x - $site_origin) / $site_width) * $site_width}]
            if {$x < $start} { incr x $site_width }
            if {$x + $width > $end} continue
            set distance [expr {hypot($x + $width / 2.0 - $target_x, $above - $target_y)}]
            if {![llength $best] || $distance < [lindex $best 2]} { set best [list $x $y $distance] }
        }
    }
    return $best
}

# The clock a macro's pins see, and the side its signal pins face.
proc macro_clocks {inst} {
    set clocks {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
    }
    return [lsort -unique $clocks]
}
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + [$pin xCenter]}]
        set sum_y [expr {$sum_y + [$pin yCenter]}]
        incr count
    }
    set dx [expr {($sum_x / $count - [$box xCenter]) / double([$box dx])}]
    set dy [expr {($sum_y / $count - [$box yCenter]) / double([$box dy])}]
    if {abs($dx) > abs($dy)} { return [expr {$dx > 0 ? "east" : "west"}] }
    return [expr {$dy > 0 ? "north" : "south"}]
}

# Target beside the pin side of the macro that a clock reaches, at the side's south end,
# or its middle for a north or south side. The macro's halo is the blockage made for it.
proc beside_pins {clock width height} {
    global macros block
    foreach inst $macros {
        if {$clock ni [macro_clocks $inst]} continue
        set box [$inst getBBox]
        set halo [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach blockage [$block getBlockages] {
            if {[$blockage getInstance] ne $inst} continue
            set area [$blockage getBBox]
            set halo [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
        }
        lassign $halo x0 y0 x1 y1
        switch [pin_side $inst] {
            east { return [list [expr {$x1 + $width / 2}] [expr {[$box yMin] + $height / 2}] "beside [$inst getName]"] }
            west { return [list [expr {$x0 - $width / 2}] [expr {[$box yMin] + $height / 2}] "beside [$inst getName]"] }
            north { return [list [$box xCenter] [expr {$y1 + $height / 2}] "beside [$inst getName]"] }
            south { return [list [$box xCenter] [expr {$y0 - $height / 2}] "beside [$inst getName]"] }
        }
    }
    error "spares: no macro is clocked by $clock"
}

# Target at the south edge below the register bus pins.
proc below_pins {pattern height} {
    global pin_places core
    set xs {}
    dict for {name places} $pin_places {
        if {![string match $pattern $name]} continue
        foreach place $places { lappend xs [units [lindex $place 0]] }
    }
    if {![llength $xs]} { error "spares: no pin matches $pattern" }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[$core yMin] + $height / 2}] "above the pins $pattern"]
}

# groups: the clock domains' own first, then a grid of 5 by 4 over the core
set sample [split_rows [group_cells sample]]
set group_width [lindex $sample 2]
set group_height [expr {2 * $row_height}]
set groups [list \
    [list sclk fifo [beside_pins SCLK $group_width $group_height]] \
    [list dclk fifo [beside_pins DCLK $group_width $group_height]] \
    [list pclk apb [below_pins apb_* $group_height]]]
set columns 5
set rows 4
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
        set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
        lappend groups [list cclk r${row}c$column [list [expr {round($x)}] [expr {round($y)}] "on the grid"]]
    }
}

# place and tie each group
set clearance [units $group_clearance]
set cell_count 0
set logic_count 0
set tie_count 0
set spare_area 0.0
set report {}
foreach group $groups {
    lassign $group domain name target
    lassign $target target_x target_y reference
    set prefix spare_${domain}_$name
    lassign [split_rows [group_cells $prefix]] first second width
    set own_blocked $blocked
    if {$domain eq "cclk"} { lappend blocked {*}$halo_keepout }
    set place [nearest_place $target_x $target_y $width]
    set blocked $own_blocked
    if {![llength $place]} { error "spares: group $prefix finds no free place near ([microns $target_x], [microns $target_y]) um" }
    lassign $place x y distance
    set tie_nets {}

    foreach cells [list $first $second] row_y [list $y [expr {$y + $row_height}]] {
        set cell_x $x
        foreach cell $cells {
            lassign $cell cell_name master_name tie_net pins
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master $cell_name]
            $inst setOrient [dict get $row_orient $row_y]
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            if {$tie_net ne ""} {
                set net [odb::dbNet_create $block $tie_net]
                lappend tie_nets $net
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] eq "OUTPUT"} { [$inst findITerm [$mterm getName]] connect $net }
                }
                incr tie_count
            } else {
                foreach {pin net_name} $pins { [$inst findITerm $pin] connect [$block findNet $net_name] }
                $inst setDoNotTouch 1
                incr logic_count
            }
            incr cell_x [$master getWidth]
            incr cell_count
            set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }

    # nets are kept only once every load is on them, since a kept net takes no new pin
    foreach net $tie_nets { $net setDoNotTouch 1 }
    lappend blocked [list [expr {$x - $clearance}] [expr {$y - $clearance}] \
        [expr {$x + $width + $clearance}] [expr {$y + $group_height + $clearance}]]
    lappend report [format "spares: %-4s %-5s at (%.2f, %.2f) um, %.2f x %.2f um, %.1f um from its target %s" \
        [string toupper $domain] $name [microns $x] [microns $y] [microns $width] [microns $group_height] \
        [microns $distance] $reference]
}
puts [format "spares: %d groups, %d cells (%d logic, %d tie), %.0f um2" \
    [llength $groups] $cell_count $logic_count $tie_count $spare_area]
puts [join $report "\n"]
