# congestion heat map of a routed layout from the room report's gcell map
proc fail {message} { error "room picture: FAIL, $message" }

foreach name {ROOM_DEF ROOM_MAP ROOM_PICTURE} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
file delete $::env(ROOM_PICTURE)
foreach file [list $::env(ROOM_DEF) $::env(ROOM_MAP)] {
    if {![file exists $file]} { fail "no $file" }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(ROOM_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { fail "$::env(ROOM_DEF) has no gcell grid" }
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

# map header
set channel [open $::env(ROOM_MAP)]
if {[gets $channel line] < 0 || ![regexp {^layers (.+)$} $line -> layer_names]} { fail "$::env(ROOM_MAP) does not begin with its layers" }
set layers [lmap name $layer_names {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { fail "no layer $name in the technology" }
    set layer
}]
if {[gets $channel line] < 0 || ![regexp {^grid (\d+) (\d+)$} $line -> columns rows]} { fail "$::env(ROOM_MAP) gives no grid" }
if {$columns != [llength $grid_x] || $rows != [llength $grid_y]} {
    fail "the map's grid of $columns x $rows gcells is not the layout's [llength $grid_x] x [llength $grid_y]"
}

# Two by two gcells are summed into one cell of the picture, which keeps the PNG small and
# the hot spots legible.
set merge 2
set field_count [expr {2 + 2 * [llength $layers]}]
set gcell_count 0
while {[gets $channel line] >= 0} {
    if {[llength $line] != $field_count || ![string is list $line]} { fail "unparsed map line: $line" }
    foreach value $line {
        if {![string is integer -strict $value] || $value < 0} { fail "unparsed map line: $line" }
    }
    set values [lassign $line x y]
    if {$x >= $columns || $y >= $rows} { fail "map line outside the grid: $line" }
    set key "[expr {$x / $merge}] [expr {$y / $merge}]"
    if {[info exists sums($key)]} {
        set sums($key) [lmap sum $sums($key) value $values { expr {$sum + $value} }]
    } else {
        set sums($key) $values
    }
    incr gcell_count
}
close $channel
if {$gcell_count != $columns * $rows} { fail "the map holds $gcell_count gcells of [expr {$columns * $rows}]" }

set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set merged_columns [expr {($columns + $merge - 1) / $merge}]
set merged_rows [expr {($rows + $merge - 1) / $merge}]
$grid resetGrid
$grid addGridPatternX [lindex $grid_x 0] $merged_columns [expr {$merge * $step_x}]
$grid addGridPatternY [lindex $grid_y 0] $merged_rows [expr {$merge * $step_y}]
foreach key [array names sums] {
    lassign $key x y
    foreach layer $layers {capacity usage} $sums($key) {
        $grid setCapacity $layer $x $y $capacity
        $grid setUsage $layer $x $y $usage
    }
}

# heat map over the macros
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing Alpha 230

# The dump must hold one row for each cell of the picture, or the heat map is empty.
set dump [file rootname $::env(ROOM_PICTURE)]_heatmap.csv
file delete $dump
gui::dump_heatmap Routing $dump
set channel [open $dump]
set dump_rows [llength [lsearch -all -regexp [split [read $channel] \n] {^[\d.]+,}]]
close $channel
if {$dump_rows != $merged_columns * $merged_rows} {
    fail "the heat map holds $dump_rows cells, not the map's [expr {$merged_columns * $merged_rows}]"
}

lassign [lmap value [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]] {
    expr {$value / double([$block getDbUnitsPerMicron])}
}] die_left die_bottom die_right die_top
save_image -area [list $die_left $die_bottom $die_right $die_top] -width 900 $::env(ROOM_PICTURE)
if {![file exists $::env(ROOM_PICTURE)]} { fail "no picture written to $::env(ROOM_PICTURE)" }
puts "room picture: $::env(ROOM_PICTURE), $merged_columns x $merged_rows cells of $merge x $merge gcells"
