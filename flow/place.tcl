# global placement, design repair and legal placement
set previous_stage 04_pdn
source flow/setup.tcl

# Signals stay on Metal1 to Metal5; TopMetal1 carries the grid and TopMetal2 is the chip's.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# Root clock gates are fixed in the first free row at their clock pins. A row where the
# gate would overlap a cell that is already fixed, such as a spare, doesn't count as free.
set block [ord::get_db_block]
set core [ord::get_db_core]
set dbu [$block getDbUnitsPerMicron]
set fixed_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    lappend fixed_cells [$inst getBBox]
}
foreach {gate port} {u_cclk_gate.u_cell cclk u_sclk_gate.u_cell sclk u_dclk_gate.u_cell dclk} {
    set inst [$block findInst $gate]
    set pin [[$block findBTerm $port] getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set row_x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
        if {$row_x < [$box xMin] || $row_x + $width > [$box xMax]} continue
        set taken 0
        foreach cell $fixed_cells {
            if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] && [$cell xMin] < $row_x + $width && [$cell xMax] > $row_x} {
                set taken 1
                break
            }
        }
        if {$taken} continue
        set distance [expr {abs([$box yMin] + [$box dy] / 2 - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $row $row_x] }
    }
    if {$nearest eq ""} { error "place: no free row for $gate at its pin $port" }
    lassign $nearest distance row x
    place_inst -name $gate -location [list [expr {double($x) / $dbu}] [expr {double([[$row getBBox] yMin]) / $dbu}]] \
        -orientation [$row getOrient] -status FIRM
    lappend fixed_cells [$inst getBBox]
}

# The cells fill about 63 % of the room that macros and halos leave in the compact outline,
# so the target density of 0.70 leaves each unit some slack to spread and room for the clock
# trees and repair buffers. At 0.72 the first global route of release 4.7's netlist left five
# single gcell edges one track over, with the tightest gcells at 107 %. Timing drives the
# placement because core paths use most of the 6.7 ns period, and routability because the
# strips close Metal1 to Metal4 along both long edges.
global_placement -timing_driven -routability_driven -density 0.70

# a buffer at every signal port, buffer trees for the scan enable and resets, fan-out at
# most 8, slew and load limits
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

write_db $flow_dir/05_place.odb
