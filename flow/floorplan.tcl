# outline, rows, tracks, SRAM places and spare cells
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# area to plan for: flops count at the size of their scan twins, which replace them next
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set twin [$db findMaster sg13g2_s[string range [$master getName] 7 end]]
    if {[string match sg13g2_dfrbp* [$master getName]] && $twin ne "NULL"} { set master $twin }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# The derivative's outline, derived in the specification's floorplan section from the frozen
# scan netlist, the spare set and the SRAMs. The width gives the north row its channels and
# puts the output FIFO on the input FIFO's phase of the supply strap pitch.
set core_width 1637.28
set core_height 1031.94
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# Margins are whole numbers of sites and rows, so rows start on the tracks laid below.
set margin_x 10.08
set margin_y 11.34
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
    -core_area [list $margin_x $margin_y $core_right $core_top]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f %%" $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilization}]]

# The kit's default tracks miss the cells' pin grid, so lay them at the cell pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# SRAMs by kind; the input FIFO is the two-port macro written on the sample clock
set strips {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [[$inst getMaster] getName]
    if {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} { lappend strips $inst }
    if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        set write_clocks [lmap clock [get_property [get_pins [$inst getName]/A_CLK] clocks] { get_name $clock }]
        if {"SCLK" in $write_clocks} { set input_fifo $inst } else { set output_fifo $inst }
    }
}

# Macro pins lie on the LEF's bottom edge. R90 turns them east and R270 west, MX flips them north.
# Macros stand against the core edge, so no sliver of rows is left outside them.
set edge_gap 0.0
set fifo_width [expr {[[$input_fifo getMaster] getHeight] / double($dbu)}]
set fifo_height [expr {[[$input_fifo getMaster] getWidth] / double($dbu)}]
set strip_width [expr {[[[lindex $strips 0] getMaster] getWidth] / double($dbu)}]
set strip_height [expr {[[[lindex $strips 0] getMaster] getHeight] / double($dbu)}]

# FIFOs at the north ends of the west and east edges, pins facing the core
set fifo_y [format %.2f [expr {$core_top - $edge_gap - $fifo_height}]]
place_macro -macro_name [$input_fifo getName] -orientation R90 -exact -location [list [expr {$margin_x + $edge_gap}] $fifo_y]

# The output FIFO moves west to the same phase of the supply strap pitch as the input FIFO,
# so one strap offset puts a VDD strap over every supply band of both.
set output_fifo_x [expr {$core_right - $edge_gap - $fifo_width}]
set input_fifo_x [expr {$margin_x + $edge_gap}]
set output_fifo_x [format %.2f [expr {$output_fifo_x - fmod($output_fifo_x - $input_fifo_x, $strap_pitch)}]]
place_macro -macro_name [$output_fifo getName] -orientation R270 -exact -location [list $output_fifo_x $fifo_y]

# North row of three strips between the FIFOs, pins facing south. The strips stand 10 um
# apart, which their halos fill, because no wire needs to pass between them, and the rest of
# the row goes to the channels beside the FIFOs, whose top pins leave through them.
set north_left [expr {$margin_x + $edge_gap + $fifo_width}]
set north_right $output_fifo_x
set strip_gap 10.0
set north_channel [expr {($north_right - $north_left - 3 * $strip_width - 2 * $strip_gap) / 2}]
set north_y [format %.2f [expr {$core_top - $edge_gap - $strip_height}]]
foreach inst [lrange $strips 3 5] column {0 1 2} {
    set x [expr {$north_left + $north_channel + $column * ($strip_width + $strip_gap)}]
    place_macro -macro_name [$inst getName] -orientation R0 -exact -location [list [format %.2f $x] $north_y]
}
puts [format "floorplan: north channels %.2f um beside the FIFOs" $north_channel]

# South row of three strips against the east edge, pins facing north, as close as their
# halos allow, so that the south-west corner keeps as much room as it can for the register
# bus, clock and reset logic and the south pins.
set south_space 10.0
set south_y [expr {$margin_y + $edge_gap}]
foreach inst [lrange $strips 0 2] column {2 1 0} {
    set x [expr {$core_right - $edge_gap - ($column + 1) * $strip_width - $column * $south_space}]
    place_macro -macro_name [$inst getName] -orientation MX -exact -location [list [format %.2f $x] $south_y]
}

# rows stop short of the macros
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 20.0

# halos: no cells within 10 um of a macro, twice that on the pin side where the wires gather
set halo 10.0
foreach inst [concat $strips [list $input_fifo $output_fifo]] {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu) - $halo}]
    set bottom [expr {[$box yMin] / double($dbu) - $halo}]
    set right [expr {[$box xMax] / double($dbu) + $halo}]
    set top [expr {[$box yMax] / double($dbu) + $halo}]
    switch [$inst getOrient] {
        R0 { set bottom [expr {$bottom - $halo}] }
        MX { set top [expr {$top + $halo}] }
        R90 { set right [expr {$right + $halo}] }
        R270 { set left [expr {$left - $halo}] }
    }
    create_blockage -region [list [expr {max($left, $margin_x)}] [expr {max($bottom, $margin_y)}] \
        [expr {min($right, $core_right)}] [expr {min($top, $core_top)}]] -inst [$inst getName]
}

# soft blockages in the channels between neighbouring strips, kept for buffers
foreach row [list [lrange $strips 3 5] [lrange $strips 0 2]] {
    set boxes [lsort -real -index 0 [lmap inst $row {
        set box [$inst getBBox]
        list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
    }]]
    foreach this [lrange $boxes 0 end-1] next [lrange $boxes 1 end] {
        create_blockage -soft -region [list [lindex $this 2] [lindex $this 1] [lindex $next 0] [lindex $this 3]]
    }
}

source flow/spares.tcl

write_db $flow_dir/01_floorplan.odb
