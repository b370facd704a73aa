# functional patch on a copy of the release database: new cones in, old ones swept
set previous_stage start
source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
source $flow_dir/patch_edits.tcl

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco2: net $name is missing" }
    return $net
}

proc find_pin {block instance pin} {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { error "eco2: cell $instance is missing" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco2: cell $instance has no pin $pin" }
    return $iterm
}

# Every net whose pins change is routed again in the route stage.
set changed_nets [dict create]

# new nets and cells, unplaced until the placement stage
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} { error "eco2: net $name exists already" }
    odb::dbNet_create $block $name
}
set added_flops 0
set added_gates 0
foreach cell $eco_cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco2: no cell $master_name" }
    if {[$block findInst $name] ne "NULL"} { error "eco2: cell $name exists already" }
    odb::dbInst_create $block $master $name
    if {[string match sg13g2_sdf* $master_name]} { incr added_flops }
    if {[string match sg13g2_slgcp* $master_name]} { incr added_gates }
}
foreach connection $eco_connections {
    lassign $connection instance pin net
    [find_pin $block $instance $pin] connect [find_net $block $net]
    dict set changed_nets $net 1
}

# Inputs of existing cells move to the new logic. The net they leave must be the one the edit
# list was made from, or the database is not the release it expects.
set swept_nets {}
foreach sink $eco_sinks {
    lassign $sink instance pin net old
    set iterm [find_pin $block $instance $pin]
    set current [$iterm getNet]
    if {$current eq "NULL" || [$current getName] ne $old} {
        error "eco2: $instance/$pin is not on $old"
    }
    $iterm disconnect
    $iterm connect [find_net $block $net]
    dict set changed_nets $net 1
    dict set changed_nets $old 1
    lappend swept_nets $old
}

# Cells that drive nothing any more go, back through the old cones, and so do the antenna
# diodes on their nets. Flops, clock gates and macros stay.
proc is_diode {iterm} {
    return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}
proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" && ![is_diode $iterm]} { return 1 }
    }
    return 0
}
set removed [dict create]
while {[llength $swept_nets]} {
    set name [lindex $swept_nets 0]
    set swept_nets [lrange $swept_nets 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_loads $net]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} continue
        if {[is_diode $iterm]} {
            dict set removed [$inst getName] [$master getName]
            odb::dbInst_destroy $inst
            continue
        }
        foreach input [$inst getITerms] {
            set input_net [$input getNet]
            if {$input_net eq "NULL" || [$input_net getSigType] in {POWER GROUND}} continue
            if {[[$input getMTerm] getIoType] eq "INPUT"} {
                lappend swept_nets [$input_net getName]
                dict set changed_nets [$input_net getName] 1
            }
        }
        dict set removed [$inst getName] [$master getName]
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset changed_nets $name
        odb::dbNet_destroy $net
    }
}

global_connect

# the release's cells that stay, which later stages hold in place
set new_names [dict create]
foreach cell $eco_cells { dict set new_names [lindex $cell 0] 1 }
set channel [open $flow_dir/release_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} { puts $channel [$inst getName] }
}
close $channel

# nets for the route stage, and what the patch did
set channel [open $flow_dir/patch_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
    if {[$block findNet $name] ne "NULL"} { puts $channel $name }
}
close $channel
dict for {name master} $removed { puts "eco2: removed $name $master" }
puts [format "eco2: patch, %d cells added (%d flops, %d clock gates), %d removed, %d inputs rewired, %d nets changed" \
    [llength $eco_cells] $added_flops $added_gates [dict size $removed] [llength $eco_sinks] [dict size $changed_nets]]

write_db $flow_dir/patch.odb
