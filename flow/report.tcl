# slack per clock at the slow corner, and the area of the placed or routed design
set previous_stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "06_stitch"}]
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# setup slack by clock, the register paths and the crossing and reset bounds
set report_file [expr {[info exists ::env(REPORT_FILE)] ? $::env(REPORT_FILE) : "$flow_dir/report.txt"}]
set report [open $report_file w]
# The routed design's slack comes from the extracted final reports, so only the placed one
# is timed here.
set groups [expr {$previous_stage eq "06_stitch" ? {CCLK SCLK DCLK PCLK asynchronous {path delay}} : {}}]
foreach group $groups {
    set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
    if {![llength $worst]} continue
    set failing [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
    puts $report [format "slack %-14s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" \
        [string map {" " _} $group] [get_property [lindex $worst 0] slack] $total [llength $failing]]
}

# area and utilization, cells, spares and macros over the core; fill and decoupling cells apart
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set decap_area 0.0
set cells 0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
        continue
    } elseif {[string match sg13g2_decap_* [$master getName]]} {
        set decap_area [expr {$decap_area + $area}]
    } elseif {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spares
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $report [format "cells %d  cell area %.0f um2  spare cells %d  spare area %.0f um2  decoupling area %.0f um2  macro area %.0f um2" \
    $cells $cell_area $spares $spare_area $decap_area $macro_area]
puts $report [format "die %.2f x %.2f um  core %.2f x %.2f um  utilization %.1f %%" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {100 * ($cell_area + $spare_area + $macro_area) / $core_area}]]
close $report
puts [string trim [read [set channel [open $report_file]]]]
close $channel
