# ECO on the release 1.0 database: a delay cell at the root of scan_en's buffer tree
set previous_stage start
set timing_corners {slow fast}
set clock_tree_built 1
set constraints_file eco/scan_en_shift.sdc
source flow/setup.tcl
source flow/parasitics.tcl

set block [ord::get_db_block]
set delay_cell sg13g2_dlygate4sd3_1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# worst setup and hold of scan_en's change at each corner
proc report_scan_en {label} {
    foreach corner $::timing_corners {
        foreach {check delay} {setup max hold min} {
            set path [find_timing_paths -from [get_ports scan_en] -path_delay $delay -corner $corner -group_path_count 1]
            if {![llength $path]} { error "eco: no $check path from scan_en at the $corner corner" }
            puts [format "eco: scan_en %s, %s corner, %s slack %.3f ns to %s" $label $corner $check \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
    report_checks -from [get_ports scan_en] -path_delay min -corner fast -group_path_count 3 \
        -fields {slew cap fanout} -digits 3
}

proc placed_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set cells_before [placed_cells $block]

# The budget refers to the earliest register, which only the extracted clock tree shows, so
# the constraints are read again once the parasitics are in.
foreach corner $timing_corners { read_spef -corner $corner $flow_dir/start_$corner.spef }
read_sdc $constraints_file
report_scan_en "before the ECO"

# The port net drives two scan flops and two small buffers a few microns from the south-edge
# pin, so their hold sees almost no delay from the port. One delay cell between the pin and
# every branch delays them all alike, and leaves the tree below it as it is.
set pin_box [[$block findBTerm scan_en] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMin]
set delay_master [[ord::get_db] findMaster $delay_cell]
set delay_width [$delay_master getWidth]

# The cell takes the place of fill cells nearest to the pin, whole runs of which are looked
# for in every row. Decoupling cells and logic stay where they are.
set fill_rows {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set best {}
dict for {y fills} $fill_rows {
    set runs {}
    foreach fill [lsort -integer -index 0 $fills] {
        lassign $fill start end inst
        if {[llength $runs] && [lindex $runs end 1] == $start} {
            lset runs end 1 $end
            lset runs end 2 [concat [lindex $runs end 2] [list $inst]]
        } else {
            lappend runs [list $start $end [list $inst]]
        }
    }
    foreach run $runs {
        lassign $run start end insts
        if {$end - $start < $delay_width} continue
        set x [expr {min(max($pin_x - $delay_width / 2, $start), $end - $delay_width)}]
        set x [expr {$start + (($x - $start) / $site_width) * $site_width}]
        set distance [expr {abs($x + $delay_width / 2 - $pin_x) + abs($y - $pin_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $x $y $insts]
        }
    }
}
if {![llength $best]} { error "eco: no run of fill cells is wide enough for $delay_cell" }
lassign $best distance delay_x delay_y run_insts

set removed_fill {}
foreach inst $run_insts {
    lassign [$inst getLocation] x y
    if {$x >= $delay_x + $delay_width || $x + [[$inst getMaster] getWidth] <= $delay_x} continue
    lappend removed_fill [$inst getName]
    odb::dbInst_destroy $inst
}
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $delay_y} { set delay_orient [$row getOrient] }
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

set units [$block getDbUnitsPerMicron]
set delay_inst [insert_buffer -buffer_cell $delay_cell -net [get_nets scan_en] \
    -location [list [expr {double($delay_x) / $units}] [expr {double($delay_y) / $units}]] \
    -buffer_name scan_en_delay -net_name scan_en_delayed]
set delay_inst [$block findInst [get_full_name $delay_inst]]
$delay_inst setOrient $delay_orient
$delay_inst setLocation $delay_x $delay_y
$delay_inst setPlacementStatus PLACED
puts [format "eco: %s %s at (%.2f, %.2f) um, %s, %.2f um from the pin" [$delay_inst getName] $delay_cell \
    [expr {double($delay_x) / $units}] [expr {double($delay_y) / $units}] $delay_orient [expr {double($distance) / $units}]]
check_placement

# the port net and the new net are routed again
foreach net [list [$block findNet scan_en] [[$delay_inst findITerm X] getNet]] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $flow_dir/eco_drc.rpt -verbose 1

# the rest of the cleared run is filled again under names of its own
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement

# what changed
set cells_after [placed_cells $block]
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        puts "eco: added $name [lindex $cell 0] at [lindex $cell 1]"
    } elseif {[dict get $cells_before $name] ne $cell} {
        puts "eco: changed $name [dict get $cells_before $name] -> $cell"
    }
}
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} { puts "eco: removed $name [lindex $cell 0] at [lindex $cell 1]" }
}

# timing on the new routes
write_corner_parasitics $flow_dir/final
foreach corner $timing_corners { read_spef -corner $corner $flow_dir/final_$corner.spef }
read_sdc $constraints_file
report_scan_en "after the ECO"

write_db $flow_dir/10_eco.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
    $flow_dir/final.v
