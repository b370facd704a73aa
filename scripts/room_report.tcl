# room left in a routed layout: cell density, congestion and the wire share of the worst paths
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set database [expr {[info exists ::env(ROOM_DB)] ? $::env(ROOM_DB) : "10_eco"}]
set spef_file [expr {[info exists ::env(ROOM_SPEF)] ? $::env(ROOM_SPEF) : "$flow_dir/final_slow.spef"}]
set path_count [expr {[info exists ::env(ROOM_PATHS)] ? $::env(ROOM_PATHS) : 50}]
set report_file $flow_dir/room_report.txt
set congestion_file $flow_dir/room_congestion.rpt
set map_file $flow_dir/room_congestion_map.txt
file delete $report_file $congestion_file $map_file
foreach file [list $flow_dir/$database.odb $spef_file] {
    if {![file exists $file]} { error "room report: FAIL, no $file" }
}

set previous_stage $database
set timing_corners {slow}
set clock_tree_built 1
source flow/setup.tcl
read_spef -corner slow $spef_file

proc fail {message} { error "room report: FAIL, $message" }

proc microns {rect} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { expr {$value / double($dbu)} }
}

proc overlap {box window} {
    lassign $box x0 y0 x1 y1
    lassign $window left bottom right top
    set width [expr {min($x1, $right) - max($x0, $left)}]
    set height [expr {min($y1, $top) - max($y0, $bottom)}]
    expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

# window area under any box, overlaps counted once
proc covered_area {window boxes} {
    lassign $window left bottom right top
    set clipped {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $left)}]
        set y0 [expr {max($y0, $bottom)}]
        set x1 [expr {min($x1, $right)}]
        set y1 [expr {min($y1, $top)}]
        if {$x0 < $x1 && $y0 < $y1} { lappend clipped [list $x0 $y0 $x1 $y1] }
    }
    if {![llength $clipped]} { return 0.0 }
    set xs [lsort -real -unique [concat {*}[lmap box $clipped { list [lindex $box 0] [lindex $box 2] }]]]
    set ys [lsort -real -unique [concat {*}[lmap box $clipped { list [lindex $box 1] [lindex $box 3] }]]]
    set area 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            foreach box $clipped {
                lassign $box bx0 by0 bx1 by1
                if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
    }
    return 0
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [microns [$block getCoreArea]] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# macros and their halos, the floorplan's hard blockages
set macro_boxes {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [microns [$inst getBBox]]
    lappend macro_boxes $box
    set macro_area [expr {$macro_area + [overlap $box [list $core_left $core_bottom $core_right $core_top]]}]
}
set halo_boxes {}
set soft_count 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft_count; continue }
    lappend halo_boxes [microns [$blockage getBBox]]
}
set blocked_boxes [concat $macro_boxes $halo_boxes]

# fine bins, five by five to a coarse bin
set columns 8
set rows 5
set fine_per_bin 5
set fine_columns [expr {$columns * $fine_per_bin}]
set fine_rows [expr {$rows * $fine_per_bin}]
set fine_width [expr {$core_width / $fine_columns}]
set fine_height [expr {$core_height / $fine_rows}]
for {set column 0} {$column < $fine_columns} {incr column} {
    for {set row 0} {$row < $fine_rows} {incr row} {
        set left [expr {$core_left + $column * $fine_width}]
        set bottom [expr {$core_bottom + $row * $fine_height}]
        set window [list $left $bottom [expr {$left + $fine_width}] [expr {$bottom + $fine_height}]]
        set fine_free($column,$row) [expr {$fine_width * $fine_height - [covered_area $window $blocked_boxes]}]
        set fine_cells($column,$row) 0.0
    }
}

# Cells are split over the bins they cross. Fill and decoupling cells are left out, and tie,
# antenna and tap cells count as logic.
set cell_count 0
set cell_area 0.0
set halo_cell_area 0.0
set decap_count 0
set decap_area 0.0
set fill_count 0
set kinds {tie 0 antenna 0 tap 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match sg13g2_fill_* $name]} {
        incr fill_count
        continue
    }
    if {[string match sg13g2_decap_* $name]} {
        incr decap_count
        set decap_area [expr {$decap_area + [overlap [microns [$inst getBBox]] [list $core_left $core_bottom $core_right $core_top]]}]
        continue
    }
    foreach kind {tie antenna tap} {
        if {[string match *$kind* $name]} { dict incr kinds $kind }
    }
    set box [microns [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    incr cell_count
    set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
    if {[inside_any [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $blocked_boxes]} {
        set halo_cell_area [expr {$halo_cell_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set first_column [expr {max(0, int(floor(($x0 - $core_left) / $fine_width)))}]
    set last_column [expr {min($fine_columns - 1, int(floor(($x1 - $core_left) / $fine_width)))}]
    set first_row [expr {max(0, int(floor(($y0 - $core_bottom) / $fine_height)))}]
    set last_row [expr {min($fine_rows - 1, int(floor(($y1 - $core_bottom) / $fine_height)))}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
            set left [expr {$core_left + $column * $fine_width}]
            set bottom [expr {$core_bottom + $row * $fine_height}]
            set window [list $left $bottom [expr {$left + $fine_width}] [expr {$bottom + $fine_height}]]
            set fine_cells($column,$row) [expr {$fine_cells($column,$row) + [overlap $box $window]}]
        }
    }
}
if {$cell_count == 0} { fail "no standard cell in $flow_dir/$database.odb" }

set core_area [expr {$core_width * $core_height}]
set blocked_area [covered_area [list $core_left $core_bottom $core_right $core_top] $blocked_boxes]
set free_area [expr {$core_area - $blocked_area}]
if {$free_area <= 0} { fail "no free core area outside the macros and halos" }

set density_lines {}
lappend density_lines "room report of $flow_dir/$database.odb"
lappend density_lines [format "core %.2f x %.2f um, %.0f um2; %d macros %.0f um2; macros and %d halo blockages cover %.0f um2; free %.0f um2 (%d soft blockages count as free)" \
    $core_width $core_height $core_area [llength $macro_boxes] $macro_area [llength $halo_boxes] $blocked_area $free_area $soft_count]
lappend density_lines [format "standard cells: %d, %.0f um2, density %.1f %% of the free area; tie %d, antenna %d, tap %d counted" \
    $cell_count $cell_area [expr {100.0 * $cell_area / $free_area}] \
    [dict get $kinds tie] [dict get $kinds antenna] [dict get $kinds tap]]
lappend density_lines [format "left out: %d decoupling cells, %.0f um2 (%.1f %% of the free area, %.1f %% with the standard cells), and %d fill cells" \
    $decap_count $decap_area [expr {100.0 * $decap_area / $free_area}] [expr {100.0 * ($cell_area + $decap_area) / $free_area}] $fill_count]
lappend density_lines [format "cell area with its centre in a macro or halo: %.0f um2" $halo_cell_area]
lappend density_lines ""

# coarse bins
set letters {A B C D E F G H I J K L M N O P}
set bin_width [expr {$core_width / $columns}]
set bin_height [expr {$core_height / $rows}]
lappend density_lines [format "density by bin: %d columns (A west) x %d rows (1 south) of %.2f x %.2f um" $columns $rows $bin_width $bin_height]
lappend density_lines [format "%-4s %-17s %-17s %11s %11s %8s" bin "x (um)" "y (um)" "free (um2)" "cells (um2)" "density"]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set free 0.0
        set cells 0.0
        for {set fine_column [expr {$column * $fine_per_bin}]} {$fine_column < ($column + 1) * $fine_per_bin} {incr fine_column} {
            for {set fine_row [expr {$row * $fine_per_bin}]} {$fine_row < ($row + 1) * $fine_per_bin} {incr fine_row} {
                set free [expr {$free + $fine_free($fine_column,$fine_row)}]
                set cells [expr {$cells + $fine_cells($fine_column,$fine_row)}]
            }
        }
        set name [lindex $letters $column][expr {$row + 1}]
        set bin_density($name) -1
        set density blocked
        if {$free > 1.0} {
            set bin_density($name) [expr {100.0 * $cells / $free}]
            set density [format "%.1f %%" $bin_density($name)]
        }
        set left [expr {$core_left + $column * $bin_width}]
        set bottom [expr {$core_bottom + $row * $bin_height}]
        lappend density_lines [format "%-4s %-17s %-17s %11.0f %11.0f %8s" $name \
            [format "%.1f-%.1f" $left [expr {$left + $bin_width}]] [format "%.1f-%.1f" $bottom [expr {$bottom + $bin_height}]] \
            $free $cells $density]
    }
}
lappend density_lines ""
lappend density_lines "density map (%, north row first, -- where a bin is blocked whole)"
lappend density_lines "    [join [lmap letter [lrange $letters 0 [expr {$columns - 1}]] { format %5s $letter }] {}]"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%-4d" [expr {$row + 1}]]
    for {set column 0} {$column < $columns} {incr column} {
        set value $bin_density([lindex $letters $column][expr {$row + 1}])
        if {$value < 0} { append line [format %5s --] } else { append line [format %5.0f $value] }
    }
    lappend density_lines $line
}
lappend density_lines ""

# Empty stretches are the largest rectangles of sparse fine bins, taken one after the other.
set sparse_limit 0.25
set sparse_count 0
for {set column 0} {$column < $fine_columns} {incr column} {
    for {set row 0} {$row < $fine_rows} {incr row} {
        set sparse($column,$row) [expr {$fine_free($column,$row) >= 0.5 * $fine_width * $fine_height \
            && $fine_cells($column,$row) < $sparse_limit * $fine_free($column,$row)}]
        incr sparse_count $sparse($column,$row)
    }
}
lappend density_lines [format "empty stretches: rectangles of fine bins (%.2f x %.2f um) under %.0f %% with half their area free, %d such bins, %.0f um2" \
    $fine_width $fine_height [expr {100 * $sparse_limit}] $sparse_count [expr {$sparse_count * $fine_width * $fine_height}]]
lappend density_lines [format "%-8s %-17s %-17s %-15s %11s %11s %8s" stretch "x (um)" "y (um)" "size (um)" "free (um2)" "cells (um2)" "density"]
set stretch 0
while {$stretch < 8} {
    set best {0}
    for {set row 0} {$row < $fine_rows} {incr row} {
        for {set column 0} {$column < $fine_columns} {incr column} {
            set height($column) [expr {$sparse($column,$row) ? ($row > 0 ? $height($column) + 1 : 1) : 0}]
        }
        for {set first 0} {$first < $fine_columns} {incr first} {
            set lowest $height($first)
            for {set last $first} {$last < $fine_columns && $lowest > 0} {incr last} {
                set lowest [expr {min($lowest, $height($last))}]
                if {$lowest == 0} break
                set bins [expr {$lowest * ($last - $first + 1)}]
                if {$bins > [lindex $best 0]} { set best [list $bins $first [expr {$row - $lowest + 1}] $last $row] }
            }
        }
    }
    if {[lindex $best 0] < 2} break
    lassign $best bins first_column first_row last_column last_row
    set free 0.0
    set cells 0.0
    for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
            set free [expr {$free + $fine_free($column,$row)}]
            set cells [expr {$cells + $fine_cells($column,$row)}]
            set sparse($column,$row) 0
        }
    }
    incr stretch
    set left [expr {$core_left + $first_column * $fine_width}]
    set right [expr {$core_left + ($last_column + 1) * $fine_width}]
    set bottom [expr {$core_bottom + $first_row * $fine_height}]
    set top [expr {$core_bottom + ($last_row + 1) * $fine_height}]
    lappend density_lines [format "%-8d %-17s %-17s %-15s %11.0f %11.0f %6.1f %%" $stretch \
        [format "%.1f-%.1f" $left $right] [format "%.1f-%.1f" $bottom $top] \
        [format "%.0f x %.0f" [expr {$right - $left}] [expr {$top - $bottom}]] $free $cells [expr {100.0 * $cells / $free}]]
}
if {$stretch == 0} { lappend density_lines "none: no two neighbouring fine bins are under the limit" }
lappend density_lines ""

# Wire share of the worst setup paths, one per endpoint, in the clock groups. The router
# below takes the wires off, so the timing is read first.
set clock_names [lmap clock [all_clocks] { get_name $clock }]
set groups [lmap group [sta::path_group_names] { if {$group ni $clock_names} continue; set group }]
if {![llength $groups]} { fail "no clock path group in [join [sta::path_group_names] {, }]" }

# Some timers start a register's path at its output pin, not at its clock pin. The clock to
# output delay is then taken from the launching clock pin's arrival.
proc launch_arrival {pin clock} {
    set arrival [get_property $pin arrival_max_rise]
    set launch {}
    foreach clock_pin [get_pins -of_objects [$pin instance]] {
        if {![get_property $clock_pin is_register_clock]} continue
        if {$clock ni [lmap clock_object [get_property $clock_pin clocks] { get_name $clock_object }]} continue
        set time [get_property $clock_pin arrival_max_rise]
        if {$time <= $arrival && ($launch eq "" || $time > $launch)} { set launch $time }
    }
    if {$launch eq ""} { fail "no clock pin of $clock launches [get_full_name $pin]" }
    return $launch
}

# data path split into cells and wires
set timing_corner [sta::cmd_corner]
proc path_split {path_end} {
    set points [get_property $path_end points]
    if {[llength $points] < 2} { fail "a path to [get_full_name [get_property $path_end endpoint]] has [llength $points] points" }
    set first [get_property [lindex $points 0] pin]
    set start_time [get_property [lindex $points 0] arrival]
    set cell_delay 0.0
    set wire_delay 0.0
    set wire_load 0.0
    set total_load 0.0
    set levels 0
    if {![$first is_top_level_port] && [$first is_driver]} {
        set launch [launch_arrival $first [get_name [get_property $path_end startpoint_clock]]]
        set cell_delay [expr {$start_time - $launch}]
        set start_time $launch
        incr levels
    }
    foreach this [lrange $points 0 end-1] next [lrange $points 1 end] {
        set from [get_property $this pin]
        set to [get_property $next pin]
        set step [expr {[get_property $next arrival] - [get_property $this arrival]}]
        if {[$to is_driver] && ![$to is_top_level_port]} {
            if {[$from instance] ne [$to instance]} { fail "cell step from [get_full_name $from] to [get_full_name $to] crosses instances" }
            set cell_delay [expr {$cell_delay + $step}]
            incr levels
        } elseif {[$from is_driver]} {
            set wire_delay [expr {$wire_delay + $step}]
            # a top-level port's pin has no net of its own, so the load's net stands in
            set net [$from net]
            if {$net eq "NULL"} { set net [$to net] }
            if {$net eq "NULL"} { fail "no net between [get_full_name $from] and [get_full_name $to]" }
            set wire_load [expr {$wire_load + [$net wire_capacitance $::timing_corner max]}]
            set total_load [expr {$total_load + [$net capacitance $::timing_corner max]}]
        } else {
            fail "step from [get_full_name $from] to [get_full_name $to] is neither a cell nor a wire"
        }
    }
    set data_delay [expr {[get_property [lindex $points end] arrival] - $start_time}]
    if {$data_delay <= 0 || abs($cell_delay + $wire_delay - $data_delay) > 1e-6} {
        fail "the path to [get_full_name [get_property $path_end endpoint]] does not add up"
    }
    if {$total_load <= 0} { fail "the nets to [get_full_name [get_property $path_end endpoint]] have no capacitance" }
    list $data_delay $cell_delay $wire_delay $levels [expr {100.0 * $wire_load / $total_load}]
}

set all_paths {}
foreach group $groups {
    set group_paths($group) {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -path_group [list $group] \
            -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
        lassign [path_split $path_end] data cells wires levels load_share
        set entry [list [get_property $path_end slack] $group $data $cells $wires $levels $load_share \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        lappend group_paths($group) $entry
        lappend all_paths $entry
    }
}
set worst [lrange [lsort -real -index 0 $all_paths] 0 [expr {$path_count - 1}]]
if {![llength $worst]} { fail "no setup path in the clock groups" }

set wire_lines {}
lappend wire_lines [format "wire share: slow corner, func mode (%s), parasitics %s, the %d worst setup paths of the clock groups, one per endpoint" \
    $constraints_file $spef_file [llength $worst]]
lappend wire_lines "wire delay: arrival at each load pin minus arrival at its driver's output pin; cell delay: the rest of the data path from the launching clock pin or input port, clock to output included; both with the constraints' derates"
lappend wire_lines "wire C: wire capacitance of the path's nets as a share of their whole load, which the cell delays carry"
lappend wire_lines [format "%-4s %-6s %10s %9s %10s %9s %7s %7s %6s  %s" path group "slack (ns)" "data (ns)" "cells (ns)" "wire (ns)" "wire %" "wire C%" levels "startpoint -> endpoint"]
set rank 0
set share_sum 0.0
set data_sum 0.0
set wire_sum 0.0
set load_sum 0.0
foreach entry $worst {
    lassign $entry slack group data cells wires levels load_share startpoint endpoint
    incr rank
    set share [expr {100.0 * $wires / $data}]
    set share_sum [expr {$share_sum + $share}]
    set load_sum [expr {$load_sum + $load_share}]
    set data_sum [expr {$data_sum + $data}]
    set wire_sum [expr {$wire_sum + $wires}]
    lappend wire_lines [format "%-4d %-6s %10.3f %9.3f %10.3f %9.3f %7.1f %7.1f %6d  %s -> %s" $rank $group $slack $data $cells $wires $share $load_share $levels $startpoint $endpoint]
}
lappend wire_lines [format "wire share over the %d paths: mean %.1f %%, %.1f %% of their summed data path delay; wire capacitance %.1f %% of the load on average" \
    [llength $worst] [expr {$share_sum / [llength $worst]}] [expr {100.0 * $wire_sum / $data_sum}] [expr {$load_sum / [llength $worst]}]]
lappend wire_lines [format "by clock group, each over its own worst %d paths:" $path_count]
lappend wire_lines [format "%-6s %6s %10s %10s %10s %10s %10s %10s %10s" group paths "in worst" "worst (ns)" "data (ns)" "wire (ns)" "mean %" "max %" "wire C%"]
foreach group $groups {
    set paths $group_paths($group)
    if {![llength $paths]} {
        lappend wire_lines [format "%-6s %6d   no setup path" $group 0]
        continue
    }
    set shares [lmap entry $paths { expr {100.0 * [lindex $entry 4] / [lindex $entry 2]} }]
    set in_worst [llength [lsearch -all -exact -index 1 $worst $group]]
    lappend wire_lines [format "%-6s %6d %10d %10.3f %10.3f %10.3f %10.1f %10.1f %10.1f" $group [llength $paths] $in_worst \
        [lindex $paths 0 0] [expr {[tcl::mathop::+ {*}[lmap entry $paths { lindex $entry 2 }]] / [llength $paths]}] \
        [expr {[tcl::mathop::+ {*}[lmap entry $paths { lindex $entry 4 }]] / [llength $paths]}] \
        [expr {[tcl::mathop::+ {*}$shares] / [llength $shares]}] [tcl::mathfunc::max {*}$shares] \
        [expr {[tcl::mathop::+ {*}[lmap entry $paths { lindex $entry 6 }]] / [llength $paths]}]]
}
lappend wire_lines ""

# Scratch session only: the routed wires of every signal and clock net come off, so that the
# router routes each net afresh, and the database is never written. Markers of earlier
# routes stay in the database otherwise, and the router's report would repeat them.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }

# The layers and adjustments are taken from the flow's global route stage, so that the
# fresh route sees what the flow's router saw.
set route_layers {Metal2 Metal3 Metal4 Metal5}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set adjustments {}
set stage [open flow/groute.tcl]
foreach line [split [read $stage] "\n"] {
    if {[regexp {^set_global_routing_layer_adjustment\s+(\S+)\s+([0-9.]+)\s*$} $line -> layers value]} {
        set_global_routing_layer_adjustment $layers $value
        lappend adjustments "$layers $value"
    }
}
close $stage
if {![llength $adjustments]} { error "room report: FAIL, flow/groute.tcl sets no layer adjustment" }
# Overflow is reported, not refused, so that a tighter layout still gets its figures.
tee -variable route_log "global_route -congestion_report_file $congestion_file -allow_congestion -verbose"

# router's tables
set table ""
foreach line [split $route_log \n] {
    set line [string trim $line]
    if {[string match "*Routing resources analysis:*" $line]} { set table resources; continue }
    if {[string match "*Final congestion report:*" $line]} { set table final; continue }
    if {[string match {\[*} $line]} { set table ""; continue }
    if {$table eq "" || $line eq "" || [string match -* $line] || [regexp {^(Layer|Routing)\s} $line]} continue
    if {$table eq "resources"} {
        if {![regexp {^(\S+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+([\d.]+)%$} $line -> layer direction original derated]} {
            fail "unparsed line in the router's resource table: $line"
        }
        dict set resources $layer [list $direction $original $derated]
    } else {
        if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$} $line -> layer resource demand usage max_horizontal max_vertical overflow]} {
            fail "unparsed line in the router's final congestion table: $line"
        }
        dict set final $layer [list $resource $demand $usage $max_horizontal $max_vertical $overflow]
        if {$layer eq "Total"} { set table "" }
    }
}
foreach layer $route_layers {
    if {![info exists resources] || ![dict exists $resources $layer]} { fail "the router's resource table has no row for $layer" }
    if {![info exists final] || ![dict exists $final $layer]} { fail "the router's final congestion table has no row for $layer" }
}
if {![dict exists $final Total]} { fail "the router's final congestion table has no total" }
if {![regexp {Routed nets:\s*(\d+)} $route_log -> routed_nets]} { fail "the router reports no routed net count" }
if {![regexp {Total wirelength:\s*([\d.]+)\s*um} $route_log -> wirelength]} { fail "the router reports no wirelength" }

# The grid stores usage with the tracks that the adjustments hold back and the obstructions
# counted as used. Gcells over a macro are left out of the counts.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { fail "the global route left no gcell grid" }
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lassign [microns [$block getDieArea]] die_left die_bottom die_right die_top
set dbu [$block getDbUnitsPerMicron]
set layer_objects [lmap layer $route_layers { $tech findLayer $layer }]
set map [open $map_file w]
puts $map "layers $route_layers"
puts $map "grid [llength $grid_x] [llength $grid_y]"
foreach layer [concat $route_layers all] {
    dict set gcells $layer {count 0 over90 0 over100 0 top 0.0 excess 0}
}
set edges_x [concat [lmap x $grid_x { expr {$x / double($dbu)} }] $die_right]
set edges_y [concat [lmap y $grid_y { expr {$y / double($dbu)} }] $die_top]
for {set x 0} {$x < [llength $grid_x]} {incr x} {
    set centre_x [expr {([lindex $edges_x $x] + [lindex $edges_x [expr {$x + 1}]]) / 2}]
    for {set y 0} {$y < [llength $grid_y]} {incr y} {
        set centre_y [expr {([lindex $edges_y $y] + [lindex $edges_y [expr {$y + 1}]]) / 2}]
        set line "$x $y"
        set total_capacity 0
        set total_usage 0
        set free [expr {![inside_any $centre_x $centre_y $macro_boxes]}]
        foreach layer $route_layers layer_object $layer_objects {
            set capacity [expr {int([$grid getCapacity $layer_object $x $y])}]
            set usage [expr {int([$grid getUsage $layer_object $x $y])}]
            append line " $capacity $usage"
            incr total_capacity $capacity
            incr total_usage $usage
            if {$free && $capacity > 0} {
                dict with gcells $layer {
                    incr count
                    if {$usage > 0.9 * $capacity} { incr over90 }
                    if {$usage > $capacity} { incr over100; incr excess [expr {$usage - $capacity}] }
                    set top [expr {max($top, 100.0 * $usage / $capacity)}]
                }
            }
        }
        if {$free && $total_capacity > 0} {
            dict with gcells all {
                incr count
                if {$total_usage > 0.9 * $total_capacity} { incr over90 }
                if {$total_usage > $total_capacity} { incr over100; incr excess [expr {$total_usage - $total_capacity}] }
                set top [expr {max($top, 100.0 * $total_usage / $total_capacity)}]
            }
        }
        puts $map $line
    }
}
close $map

set congestion_lines {}
lappend congestion_lines "congestion: a fresh global route of every signal and clock net, their routed wires taken off in this session and the database not written"
lappend congestion_lines "layers Metal2-Metal5 for signals and clocks; adjustments [join $adjustments {, }], as the flow's global route"
lappend congestion_lines [format "%s %s" "tracks: the router's resources before and after the adjustments; usage: demand over the adjusted tracks;" \
    "gcells: outside the macros, usage as stored in the grid, where held-back tracks and obstructions count as used"]
lappend congestion_lines [format "%-7s %-4s %9s %9s %8s %8s %12s %7s %9s %10s %7s" layer dir tracks adjusted demand "usage" "overflow H/V" gcells "over 90%" "over 100%" "max %"]
foreach layer [concat $route_layers Total] {
    lassign [dict get $final $layer] resource demand usage max_horizontal max_vertical overflow
    if {$layer eq "Total"} {
        set direction -
        set original [tcl::mathop::+ {*}[lmap name $route_layers { lindex [dict get $resources $name] 1 }]]
        set stats [dict get $gcells all]
    } else {
        lassign [dict get $resources $layer] direction original derated
        if {$derated != $resource} { fail "$layer has $derated adjusted tracks in one router table and $resource in the other" }
        set direction [string index $direction 0]
        set stats [dict get $gcells $layer]
    }
    lappend congestion_lines [format "%-7s %-4s %9d %9d %8d %7.2f%% %12s %7d %9d %10d %6.0f%%" $layer $direction $original $resource $demand $usage \
        "$max_horizontal/$max_vertical ($overflow)" [dict get $stats count] [dict get $stats over90] [dict get $stats over100] [dict get $stats top]]
}
lassign [dict get $final Total] resource demand usage max_horizontal max_vertical overflow
lappend congestion_lines [format "overflow: %d (router's total), %d tracks over capacity in the stored grid; %d nets routed, %.0f um of global routes" \
    $overflow [dict get $gcells all excess] $routed_nets $wirelength]

# The router writes its report only when it leaves markers, which are gcells over capacity.
if {[file exists $congestion_file]} {
    set channel [open $congestion_file]
    set markers 0
    set marker_types {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^violation type:\s*(.+)$} $line -> type]} {
            incr markers
            dict incr marker_types $type
        } elseif {![regexp {^(srcs:|comment: capacity:\d+ usage:\d+ congestion:\d+|bbox = )} $line]} {
            close $channel
            fail "unparsed line in $congestion_file: $line"
        }
    }
    close $channel
    if {$markers == 0 && $overflow > 0} { fail "$congestion_file holds no marker, though the router counts an overflow of $overflow" }
    lappend congestion_lines "router's congestion report $congestion_file: $markers markers[join [lmap {type count} $marker_types { format {, %d %s} $count $type }] {}]"
} elseif {$overflow > 0} {
    fail "the router counts an overflow of $overflow but wrote no $congestion_file"
} else {
    lappend congestion_lines "router's congestion report $congestion_file: not written, since the route left no gcell over capacity"
}
lappend congestion_lines [format "gcell map %s: %d x %d gcells" $map_file [llength $grid_x] [llength $grid_y]]
lappend congestion_lines ""

set channel [open $report_file w]
puts $channel [join [concat $density_lines $congestion_lines $wire_lines] \n]
close $channel
puts "room report: written to $report_file"
