# the placed design must be fully constrained, its macros legal and every supply pin connected
set block_checks 0
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# Every query of the constraints must find something: the queries are wrapped while the
# constraints are read, and an empty answer is counted.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ${query}_unchecked
    proc $query {args} [string map [list QUERY $query] {
        set found [QUERY_unchecked {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}
set previous_stage 06_stitch
source flow/setup.tcl
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename ${query}_unchecked $query
}
set failures {}
foreach query $unmatched { lappend failures "constraint matches nothing: $query" }

# Unconstrained endpoints and unclocked registers. The spare flops have their clock pins
# tied low until an ECO takes them up, so the timer lists them as unclocked: those pins
# are counted apart, and a warning that lists nothing else is dropped.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -generated_clocks -loops }
set warnings {}
set heading ""
foreach line [split [string trim $unconstrained] "\n"] {
    if {$line eq ""} continue
    if {[string match " *" $line]} {
        dict lappend warnings $heading [string trim $line]
    } else {
        set heading $line
        dict set warnings $heading {}
    }
}
set spare_clock_pins 0
dict for {heading pins} $warnings {
    set others $pins
    if {[string match "*unclocked register*" $heading]} {
        set others [lsearch -all -inline -not $pins spare_*/CLK]
        incr spare_clock_pins [expr {[llength $pins] - [llength $others]}]
        if {![llength $others] && [llength $pins]} continue
    }
    lappend failures "timing: $heading"
    foreach pin $others { lappend failures "timing:   $pin" }
}
puts "flow checks: $spare_clock_pins clock pins of spare flops are unclocked"

# macros inside the core, on the manufacturing grid, apart from each other, and placed
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro [$inst getName] is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro [$inst getName] is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend failures "macro [$inst getName] overlaps [$other getName]"
        }
    }
}

# Every clock gate's test enable is driven once the chains are in, so shift opens every
# gate. A tie cell, through buffers or not, or a floating pin fails. Spare gates keep
# their test enables tied.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] eq "NULL" || [string match spare_* [$inst getName]]} continue
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL"} {
        lappend failures "clock gate [$inst getName] ([$master getName]) has no test enable"
        continue
    }
    set net [$pin getNet]
    set source "floating"
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { set source ""; break }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { set source "tied off by [$driver getName]"; break }
        set inputs [lmap iterm [$driver getITerms] {
            set mterm [$iterm getMTerm]
            expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" ? $iterm : [continue]}
        }]
        if {[llength $inputs] != 1} { set source ""; break }
        set net [[lindex $inputs 0] getNet]
    }
    if {$source ne ""} { lappend failures "clock gate [$inst getName] has its test enable $source" }
}

# every supply pin on its net, and each supply net one connected grid
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "grid $net: $message" }
}

foreach failure $failures { puts "CHECK FAIL $failure" }
if {[llength $failures]} { error "[llength $failures] flow checks failed" }
puts "flow checks passed"
