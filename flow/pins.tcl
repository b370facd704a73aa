# block pins by edge, next to the logic that they serve
set previous_stage 01_floorplan
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ports by edge: samples west, symbols east, everything else south
set west {}
set east {}
set south {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[string match smp_* $name] || $name eq "sclk"} {
        lappend west $name
    } elseif {[string match sym_* $name] || $name eq "dclk"} {
        lappend east $name
    } else {
        lappend south $name
    }
}

# west and east pins sit just below the FIFOs, south pins in the corner west of the strip row
set fifo_bottom [expr {[[ord::get_db_core] yMax] / double($dbu)}]
set strip_left [expr {[[ord::get_db_core] xMax] / double($dbu)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getOrient] in {R90 R270}} { set fifo_bottom [expr {min($fifo_bottom, [$box yMin] / double($dbu))}] }
    if {[$inst getOrient] eq "MX"} { set strip_left [expr {min($strip_left, [$box xMin] / double($dbu))}] }
}
set side_top [expr {round($fifo_bottom - 30)}]
set side_bottom [expr {$side_top - 300}]
set south_right [expr {round($strip_left - 40)}]
set_io_pin_constraint -pin_names $west -region left:$side_bottom-$side_top
set_io_pin_constraint -pin_names $east -region right:$side_bottom-$side_top
set_io_pin_constraint -pin_names $south -region bottom:40-$south_right

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

write_db $flow_dir/02_pins.odb
