# insertion delay and skew of each clock domain at one corner, flops and SRAM clock pins, after the clock tree
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CLOCK_TREE_CORNER)
set database $::env(CLOCK_TREE_DB)
set report_file $::env(CLOCK_TREE_REPORT)
set insertion_limit 2.7
set skew_limit 0.6

# one corner a session, so that no arrival mixes the libraries of two corners
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corner_names {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $sram_corner_names $corner].lib
}
read_db $database
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Extracted parasitics when there are some, else estimates from the placement. Derating is
# taken off, so that the figures are the tree's own.
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
    read_spef $::env(CLOCK_TREE_SPEF)
} else {
    estimate_parasitics -placement
}
unset_timing_derate

# Arrival of the rising clock edge at every flop and SRAM clock pin of each domain. A dual-port
# SRAM's two clock pins show up under both of its clocks, so a macro pin counts only under the
# clock that reaches it.
set failures 0
set lines [list [format "%-6s %-7s %6s %6s %12s %12s %12s %9s %12s %12s  %s" domain corner flops srams "mean (ns)" "max (ns)" "min (ns)" "skew (ns)" "sram max" "sram min" result]]
foreach clock {CCLK SCLK DCLK PCLK} {
    set arrivals {}
    set sram_arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set is_flop [string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]
        if {!$is_flop} {
            set pin_clocks [lmap pin_clock [get_property $pin clocks] {get_full_name $pin_clock}]
            if {$clock ni $pin_clocks} continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            error "clock tree: no arrival of $clock at [get_full_name $pin]"
        }
        if {$is_flop} {
            lappend arrivals $arrival
        } else {
            lappend sram_arrivals $arrival
        }
    }
    if {![llength $arrivals]} { error "clock tree: no flop is clocked by $clock" }
    set all_arrivals [concat $arrivals $sram_arrivals]
    set latest [tcl::mathfunc::max {*}$all_arrivals]
    set earliest [tcl::mathfunc::min {*}$all_arrivals]
    set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
    set skew [expr {$latest - $earliest}]
    set sram_latest -
    set sram_earliest -
    if {[llength $sram_arrivals]} {
        set sram_latest [format %.3f [tcl::mathfunc::max {*}$sram_arrivals]]
        set sram_earliest [format %.3f [tcl::mathfunc::min {*}$sram_arrivals]]
    }
    set result pass
    if {$latest > $insertion_limit || $skew > $skew_limit} {
        set result FAIL
        incr failures
    }
    lappend lines [format "%-6s %-7s %6d %6d %12.3f %12.3f %12.3f %9.3f %12s %12s  %s" $clock $corner [llength $arrivals] [llength $sram_arrivals] $mean $latest $earliest $skew $sram_latest $sram_earliest $result]
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {$failures} { error "clock tree: $failures domains over the insertion limit of $insertion_limit ns or the skew limit of $skew_limit ns at the $corner corner" }
puts "clock tree: pass at the $corner corner"
