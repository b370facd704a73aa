# scan chains stitched by location, eight chains each within one clock domain
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
if {![info exists scan_chain_file]} {
    set scan_chain_file [expr {[info exists flow_dir] ? "$flow_dir/scan_chains.txt" : "build/flow/scan_chains.txt"}]
}
set chains_per_domain {CCLK 5 SCLK 1 DCLK 1 PCLK 1}
set clock_ports {cclk CCLK sclk SCLK dclk DCLK pclk PCLK}
set chain_count [tcl::mathop::+ {*}[dict values $chains_per_domain]]

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { lappend inputs $iterm }
    }
    return $inputs
}

proc is_clock_gate {master} {
    return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

# The clock port behind a net, through buffers, inverters and clock gates. A gated clock
# belongs to the port that feeds its gate, so core_clk and the root gates join their master.
proc clock_source {net} {
    global clock_source_cache
    set start $net
    set path {}
    while {1} {
        set key [$net getName]
        if {[info exists clock_source_cache($key)]} { set port $clock_source_cache($key); break }
        lappend path $key
        set bterms [$net getBTerms]
        if {[llength $bterms]} { set port [[lindex $bterms 0] getName]; break }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { set port ""; break }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_clock_gate $master]} {
            set next [pin_net $inst CLK]
        } elseif {[llength [signal_inputs $inst]] == 1} {
            set next [[lindex [signal_inputs $inst] 0] getNet]
        } else {
            error "scan: clock net [$start getName] reaches [$inst getName] ([$master getName]), which is no buffer or clock gate"
        }
        if {$next eq "NULL"} { set port ""; break }
        set net $next
    }
    foreach key $path { set clock_source_cache($key) $port }
    return $port
}

# A first stage goes by the wrappers' register name, and a later stage by its data input,
# which the stage before drives directly.
proc is_first_stage {inst} {
    return [regexp {(^|[./])stage1($|[^0-9A-Za-z])} [$inst getName]]
}
proc is_sync_stage {inst} {
    if {[is_first_stage $inst]} { return 1 }
    set net [pin_net $inst D]
    if {$net eq "NULL"} { return 0 }
    set driver [net_driver $net]
    return [expr {$driver ne "NULL" && [[$driver getMTerm] getName] eq "Q" && [is_first_stage [$driver getInst]]}]
}

# Spare cells stay out of the chains, and their scan inputs and test enables stay on their
# tie cells, so that a metal-only change can take them up later.
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

# scan flops by domain
array unset clock_source_cache
set domain_flops [dict create]
foreach domain [dict keys $chains_per_domain] { dict set domain_flops $domain {} }
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_spare $inst]} continue
    if {[string match sg13g2_dfrbp* [$master getName]]} { lappend plain_flops [$inst getName]; continue }
    if {[$master findMTerm SCD] eq "NULL" || [is_clock_gate $master]} continue
    set clock_net [pin_net $inst CLK]
    if {$clock_net eq "NULL"} { error "scan: flop [$inst getName] has no clock" }
    set port [clock_source $clock_net]
    if {![dict exists $clock_ports $port]} { error "scan: clock of flop [$inst getName] does not come from a clock port" }
    set box [$inst getBBox]
    dict lappend domain_flops [dict get $clock_ports $port] \
        [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $plain_flops]} {
    error "scan: [llength $plain_flops] flops have no scan twin, such as [lindex $plain_flops 0]"
}

# Serpentine over horizontal bands, rising through the left half of a group and falling
# through the right half, so that both ends of a chain lie near the south pins.
proc serpentine {flops rising} {
    if {[llength $flops] < 2} { return $flops }
    set ys [lmap flop $flops { lindex $flop 2 }]
    set xs [lmap flop $flops { lindex $flop 1 }]
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, $high - $low)}]
    set band [expr {2.0 * sqrt(double($width) * $height / [llength $flops])}]
    set bands [dict create]
    foreach flop $flops {
        set index [expr {int(([lindex $flop 2] - $low) / $band)}]
        if {!$rising} { set index [expr {-$index}] }
        dict lappend bands $index $flop
    }
    set order {}
    set forward 1
    foreach index [lsort -integer [dict keys $bands]] {
        set row [lsort -integer -index 1 [dict get $bands $index]]
        if {!$forward} { set row [lreverse $row] }
        lappend order {*}$row
        set forward [expr {!$forward}]
    }
    return $order
}

proc order_group {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {([llength $flops] + 1) / 2}]
    return [concat [serpentine [lrange $flops 0 $half-1] 1] [serpentine [lrange $flops $half end] 0]]
}

# A first stage never ends a chain and is followed by a flop of no synchronizer, so it is
# moved in front of the nearest such flop that no other first stage precedes yet.
proc place_first_stages {order} {
    set moved {}
    set rest {}
    foreach flop $order {
        if {[is_first_stage [lindex $flop 0]]} { lappend moved $flop } else { lappend rest $flop }
    }
    set taken [dict create]
    set before [dict create]
    foreach flop $moved {
        set best -1
        set best_distance 0
        for {set index 0} {$index < [llength $rest]} {incr index} {
            set other [lindex $rest $index]
            if {[dict exists $taken $index] || [is_sync_stage [lindex $other 0]]} continue
            set distance [expr {abs([lindex $other 1] - [lindex $flop 1]) + abs([lindex $other 2] - [lindex $flop 2])}]
            if {$best < 0 || $distance < $best_distance} { set best $index; set best_distance $distance }
        }
        if {$best < 0} { error "scan: no flop can follow the first stage [[lindex $flop 0] getName]" }
        dict set taken $best 1
        dict lappend before $best $flop
    }
    set order {}
    for {set index 0} {$index < [llength $rest]} {incr index} {
        if {[dict exists $before $index]} { lappend order {*}[dict get $before $index] }
        lappend order [lindex $rest $index]
    }
    return $order
}

# balanced slices of each domain, west to east
set chains {}
dict for {domain count} $chains_per_domain {
    set flops [lsort -integer -index 1 [dict get $domain_flops $domain]]
    if {[llength $flops] < $count} { error "scan: domain $domain has [llength $flops] flops for $count chains" }
    set start 0
    for {set slice 0} {$slice < $count} {incr slice} {
        set size [expr {([llength $flops] - $start) / ($count - $slice)}]
        set order [place_first_stages [order_group [lrange $flops $start [expr {$start + $size - 1}]]]]
        set mean_x [expr {[tcl::mathop::+ {*}[lmap flop $order { lindex $flop 1 }]] / [llength $order]}]
        set span 0
        foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
            incr span [expr {abs([lindex $to 1] - [lindex $from 1]) + abs([lindex $to 2] - [lindex $from 2])}]
        }
        lappend chains [list $domain $mean_x [lmap flop $order { lindex $flop 0 }] $span]
        incr start $size
    }
}

# chains take the scan pins in the same west-to-east order
proc pin_x {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: port $name is missing" }
    set location [$bterm getFirstPinLocation]
    return [expr {[lindex $location 0] ? [lindex $location 1] : 0}]
}
set pin_order {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend pin_order [list $index [pin_x $block "scan_in\[$index\]"]]
}
set pin_order [lsort -integer -index 1 $pin_order]
set chains [lsort -integer -index 1 $chains]

# nets of the test ports
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
set scan_mode [port_net $block scan_mode]
set scan_enable [port_net $block scan_en]

# an enable pin that doesn't reach scan_en through buffers is tied to it directly
proc driven_from {net target} {
    while {$net ne "NULL" && $net ne $target} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return 0 }
        set inputs [signal_inputs [$driver getInst]]
        if {[llength $inputs] != 1} { return 0 }
        set net [[lindex $inputs 0] getNet]
    }
    return [expr {$net eq $target}]
}

# Cells left driving nothing once the scan pins are rewired are removed: the tie behind
# scan_out and any buffers or inverters that fed only an old scan input or scan_out.
proc sweep_net {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] <= 1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
            return
        }
        set inst [$driver getInst]
        set inputs [signal_inputs $inst]
        set outputs [lmap iterm [$inst getITerms] {
            expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? $iterm : [continue]}
        }]
        if {[llength $inputs] > 1 || [llength $outputs] != 1 || [[$inst getMaster] isBlock]} return
        set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

proc output_net {inst} {
    set net [pin_net $inst Q]
    if {$net ne "NULL"} { return $net }
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName].scan_q"]
    [$inst findITerm Q] connect $net
    return $net
}

# stitch
set and_master [$db findMaster sg13g2_and2_1]
set core [$block getCoreArea]
set report {}
set enable_fixes 0
set old_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] domain mean_x flops span
    set index [lindex $pin_order $chain 0]
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $flops {
        set old [pin_net $inst SCD]
        if {$old ne "NULL"} { lappend old_nets [$old getName] }
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect $previous
        if {![driven_from [pin_net $inst SCE] $scan_enable]} {
            [$inst findITerm SCE] disconnect
            [$inst findITerm SCE] connect $scan_enable
            incr enable_fixes
        }
        set previous [output_net $inst]
    }

    # scan_out held low outside scan mode by an AND next to its pin
    set name "scan_out\[$index\]"
    set old [[$block findBTerm $name] getNet]
    if {$old ne "NULL"} {
        [$block findBTerm $name] disconnect
        lappend old_nets [$old getName]
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode
    set output [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm X] connect $output
    [$block findBTerm $name] connect $output
    set location [[$block findBTerm $name] getFirstPinLocation]
    set x [expr {min(max([lindex $location 1], [$core xMin]), [$core xMax] - [$and_master getWidth])}]
    set y [expr {min(max([lindex $location 2], [$core yMin]), [$core yMax] - [$and_master getHeight])}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    dict set report $index [list $domain $flops $span]
}
puts "scan: $enable_fixes scan enables tied to scan_en"

# The test enable of a clock gate that synthesis inferred comes out tied off. Each such gate
# takes the nearest branch of the scan_en buffer tree that still has room below the fanout
# limit of 8, so that every gate is open while the chains shift. Gates whose test enable
# the RTL wires keep it.
proc tied_off {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return 1 }
        set inst [$driver getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { return 1 }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} { return 0 }
        set net [[lindex $inputs 0] getNet]
    }
    return 1
}
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} { incr count }
    }
    return $count
}
set branches {}
foreach chain $chains {
    foreach inst [lindex $chain 2] {
        set net [pin_net $inst SCE]
        if {[dict exists $branches $net] || ![driven_from $net $scan_enable]} continue
        set x 0
        set y 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr loads
        }
        dict set branches $net [list [expr {$x / max(1, $loads)}] [expr {$y / max(1, $loads)}] [load_count $net]]
    }
}
set gate_fixes 0
set tie_nets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_clock_gate $master] || [$master findMTerm SCE] eq "NULL" || [is_spare $inst]} continue
    set net [pin_net $inst SCE]
    if {![tied_off $net]} continue
    if {$net ne "NULL"} { lappend tie_nets [$net getName] }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best NULL
    set best_distance 0
    dict for {branch place} $branches {
        lassign $place branch_x branch_y loads
        if {$loads >= 8} continue
        set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} { set best $branch; set best_distance $distance }
    }
    if {$best eq "NULL"} { error "scan: no scan_en branch has room for the clock gate [$inst getName]" }
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $best
    dict set branches $best [lreplace [dict get $branches $best] 2 2 [load_count $best]]
    incr gate_fixes
}
puts "scan: $gate_fixes clock gate test enables joined to scan_en"
lappend old_nets {*}$tie_nets

set cells [llength [$block getInsts]]
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { sweep_net $net }
}
puts "scan: [expr {$cells - [llength [$block getInsts]]}] cells that drove only the old scan pins removed"

# chain order for the shift simulation
file mkdir [file dirname $scan_chain_file]
set channel [open $scan_chain_file w]
puts $channel "# scan chains: chain, domain, length, then the flops from scan_in to scan_out"
foreach index [lsort -integer [dict keys $report]] {
    lassign [dict get $report $index] domain flops span
    puts $channel "chain $index $domain [llength $flops]"
    foreach inst $flops { puts $channel "  [string map {\\ {}} [$inst getName]]" }
    puts [format "scan: chain %d in %s, %d flops, %.1f mm between flops" $index $domain [llength $flops] [expr {$span / 1000.0 / $units}]]
}
close $channel
