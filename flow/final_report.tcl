# timing of the routed design on extracted wires, at the slow and fast corners of one mode
set mode [expr {[info exists ::env(FINAL_MODE)] ? $::env(FINAL_MODE) : "func"}]
set constraints_file constraints/$mode.sdc
set previous_stage 10_eco
set timing_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl

foreach corner $timing_corners { read_spef -corner $corner $flow_dir/final_$corner.spef }

# worst and total slack by path group and corner, setup and hold
set report [open $flow_dir/final_report_$mode.txt w]
puts $report [format "%-6s %-14s %-6s %-5s %9s %10s %8s" mode group corner check "WNS (ns)" "TNS (ns)" failing]
foreach corner $timing_corners {
    foreach group [lmap group [sta::path_group_names] { set group }] {
        foreach {check delay} {setup max hold min} {
            set worst [find_timing_paths -path_delay $delay -corner $corner -path_group [list $group] -group_path_count 1]
            if {![llength $worst]} continue
            set failing [find_timing_paths -path_delay $delay -corner $corner -path_group [list $group] \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
            puts $report [format "%-6s %-14s %-6s %-5s %9.3f %10.3f %8d" $mode [string map {" " _} $group] $corner \
                $check [get_property [lindex $worst 0] slack] $total [llength $failing]]
        }
    }
}

# The SRAM clock pins are sinks of their domain's tree. Their arrival at the slow corner
# is listed against the mean of the domain's registers.
if {$mode eq "func"} {
    set register_means {}
    foreach clock {CCLK SCLK DCLK PCLK} {
        set arrivals [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] is_macro]} continue
            get_property $pin arrival_max_rise
        }]
        dict set register_means $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    foreach pin [get_pins -hierarchical {*.u_macro/A_CLK *.u_macro/B_CLK}] {
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        puts $report [format "sram clock %-46s %-5s arrival %6.3f ns  register mean %6.3f ns" \
            [get_full_name $pin] $clock [get_property $pin arrival_max_rise] [dict get $register_means $clock]]
    }
}
close $report
puts [string trim [read [set channel [open $flow_dir/final_report_$mode.txt]]]]
close $channel

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency
foreach corner $timing_corners {
    report_checks -path_delay max -corner $corner -group_path_count 1 -format full_clock_expanded
    report_checks -path_delay min -corner $corner -group_path_count 1
}
