# read the hand-off views back in a fresh session and hold them to the routed layout
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set top maloja_sync
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set layout_def [expr {[info exists ::env(HANDOFF_DEF)] ? $::env(HANDOFF_DEF) : "build/flow/final.def"}]
set part $::env(HANDOFF_CHECK)
set failures {}

# die size and ports of the routed layout, from its DEF
set channel [open $layout_def]
set die {}
set ports {}
set in_pins 0
while {[gets $channel line] >= 0} {
    if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> width height]} { set die [list $width $height] }
    if {[string match "PINS *" $line]} { set in_pins 1 }
    if {$in_pins && [regexp {^\s+- (\S+) \+ NET \S+ .*\+ DIRECTION (\w+)} $line -> name direction]} {
        dict set ports $name [string tolower $direction]
    }
    if {$line eq "END PINS"} break
}
close $channel
if {![llength $die] || [dict size $ports] < 2} { lappend failures "no die area or ports in $layout_def" }
set signal_ports [dict filter $ports script {name direction} { expr {$name ni {VDD VSS}} }]

if {$part eq "views"} {
    # abstract: size of the die, every port on its edge and layer, supplies on TopMetal1
    read_lef $platform_lef/sg13g2_tech.lef
    read_lef $handoff_dir/$top.lef
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        lappend failures "LEF has no macro $top"
    } else {
        set width [$master getWidth]
        set height [$master getHeight]
        if {[list $width $height] ne $die} { lappend failures "LEF size $width x $height, die $die" }

        foreach {name direction} $ports {
            set mterm [$master findMTerm $name]
            if {$mterm eq "NULL"} { lappend failures "LEF lacks port $name"; continue }
            if {[string tolower [$mterm getIoType]] ne $direction} {
                lappend failures "LEF port $name is [$mterm getIoType], layout $direction"
            }
            if {$name in {VDD VSS}} {
                set layers [lsort -unique [lmap box [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]] {
                    [$box getTechLayer] getName
                }]]
                if {$layers ne "TopMetal1"} { lappend failures "supply $name on {$layers}, not TopMetal1" }
                continue
            }
            if {[string match smp_* $name] || $name eq "sclk"} {
                set edge west
            } elseif {[string match sym_* $name] || $name eq "dclk"} {
                set edge east
            } else {
                set edge south
            }
            set layer [dict get {west Metal3 east Metal3 south Metal2} $edge]
            set on_edge 0
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne $layer} continue
                    switch $edge {
                        west { if {[$box xMin] == 0} { set on_edge 1 } }
                        east { if {[$box xMax] == $width} { set on_edge 1 } }
                        south { if {[$box yMin] == 0} { set on_edge 1 } }
                    }
                }
            }
            if {!$on_edge} { lappend failures "LEF port $name is not on the $edge edge in $layer" }
        }
        foreach mterm [$master getMTerms] {
            if {![dict exists $ports [$mterm getName]]} { lappend failures "LEF port [$mterm getName] is not in the layout" }
        }

        # Metal1 to Metal5 blocked over the die, TopMetal2 left to the chip
        set blocked {}
        foreach box [$master getObstructions] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2"} { lappend failures "LEF obstructs TopMetal2" }
            if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height} { lappend blocked $layer }
        }
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
            if {$layer ni $blocked} { lappend failures "LEF leaves $layer open over the die" }
        }
    }

    # Timing models of each mode and corner: every signal port with its direction, the arcs
    # that the chip times, and clock-to-output falling from the slow to the fast corner
    proc liberty_arcs {text} {
        set arcs {}
        set starts [lmap {whole name} [regexp -all -indices -inline {\n\s*pin\("([^"]+)"\)} $text] { lindex $whole 0 }]
        lappend starts [string length $text]
        foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
            set group [string range $text $start $end]
            regexp {pin\("([^"]+)"\)} $group -> pin
            dict set arcs $pin {}
            foreach timing [lrange [split [string map [list "timing()" "\x00"] $group] "\x00"] 1 end] {
                set related ""
                regexp {related_pin : "([^"]+)";} $timing -> related
                if {![regexp {timing_type : (\w+);} $timing -> type]} continue
                set value ""
                regexp {values\("\s*(-?[0-9.eE+-]+)} $timing -> value
                dict lappend arcs $pin [list $related $type $value]
            }
        }
        return $arcs
    }

    # The constant output and the write-data bits that no register stores carry no functional
    # arc. In shift mode each chain input and output belongs to one clock pin.
    set clock_pins {cclk sclk dclk pclk}
    set arcless {^(apb_pslverr|apb_pwdata\[(1[89]|2[0-9]|3[01])\])$}
    set required_arcs {
        func {smp_* {sclk} sym_* {dclk} apb_* {pclk}}
        shift {scan_in* any scan_out* any scan_en {cclk sclk dclk pclk} scan_mode {cclk sclk dclk pclk}
               rst_n {cclk sclk dclk pclk}}
    }
    set order_pin {func sym_valid shift scan_out[0]}

    foreach mode {func shift} {
        set clock_to_output {}
        foreach corner {slow typ fast} {
            set library [expr {$mode eq "func" ? "${top}_$corner" : "${top}_shift_$corner"}]
            read_liberty $handoff_dir/$library.lib
            if {![llength [get_lib_cells -quiet $library/$top]]} { lappend failures "$library.lib has no cell $top"; continue }
            foreach {name direction} $signal_ports {
                set pin [get_lib_pins -quiet $library/$top/$name]
                if {![llength $pin]} { lappend failures "$library.lib lacks port $name"; continue }
                if {[get_property $pin direction] ne $direction} {
                    lappend failures "$library.lib port $name is [get_property $pin direction], layout $direction"
                }
            }
            if {[llength [get_lib_pins $library/$top/*]] != [dict size $signal_ports]} {
                lappend failures "$library.lib has [llength [get_lib_pins $library/$top/*]] ports, layout [dict size $signal_ports]"
            }

            set channel [open $handoff_dir/$library.lib]
            set arcs [liberty_arcs [read $channel]]
            close $channel
            foreach clock $clock_pins {
                if {![dict exists $arcs $clock] || ![llength [lsearch -all -index 1 [dict get $arcs $clock] max_clock_tree_path]]} {
                    lappend failures "$library.lib has no insertion arc on clock pin $clock"
                }
            }
            foreach {pattern clocks} [dict get $required_arcs $mode] {
                foreach {name direction} $signal_ports {
                    if {![string match $pattern $name] || $name in $clock_pins} continue
                    if {$mode eq "func" && [regexp $arcless $name]} continue
                    set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
                    set types [expr {$direction eq "input" ? {setup_rising hold_rising} : {rising_edge}}]
                    foreach type $types {
                        set related [lmap arc $found { if {[lindex $arc 1] ne $type} continue; lindex $arc 0 }]
                        if {$clocks eq "any"} {
                            if {![llength [lsearch -all -inline -regexp $related "^([join $clock_pins |])$"]]} {
                                lappend failures "$library.lib has no $type arc of $name to a clock pin"
                            }
                            continue
                        }
                        foreach clock $clocks {
                            if {$clock ni $related} { lappend failures "$library.lib has no $type arc of $name to $clock" }
                        }
                    }
                }
            }

            # first entry of the clock-to-output table of one output
            set name [dict get $order_pin $mode]
            set delays {}
            if {[dict exists $arcs $name]} {
                foreach arc [dict get $arcs $name] {
                    if {[lindex $arc 1] eq "rising_edge" && [lindex $arc 2] ne ""} { lappend delays [lindex $arc 2] }
                }
            }
            if {[llength $delays]} {
                dict set clock_to_output $corner [tcl::mathfunc::max {*}$delays]
            } else {
                lappend failures "$library.lib has no clock-to-output arc on $name"
            }
        }

        # Each view must come from its own corner. Written with several corners loaded, the
        # fast one carries the slow clock-to-output and hides hold misses at the chip level.
        if {[dict size $clock_to_output] == 3} {
            puts "clock to [dict get $order_pin $mode], $mode models: [join [lmap {corner delay} $clock_to_output { format "%s %.3f ns" $corner $delay }] {, }]"
            if {!([dict get $clock_to_output slow] > [dict get $clock_to_output typ]
                  && [dict get $clock_to_output typ] > [dict get $clock_to_output fast])} {
                lappend failures "$mode corner views are not ordered slow > typ > fast"
            }
        }
    }
} else {
    # netlist with the kit's views, and one mode's constraints: those handed off, with both
    # parasitic copies, or those that the mode's timing models were written from
    read_lef $platform_lef/sg13g2_tech.lef
    read_lef $platform_lef/sg13g2_stdcell.lef
    foreach master $sram_masters { read_lef $kit/sg13g2_sram/lef/$master.lef }
    define_corners slow fast
    foreach {corner cells srams} {
        slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
        fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
    } {
        read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells.lib
        foreach master $sram_masters { read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$srams.lib }
    }
    read_verilog $handoff_dir/$top.v
    link_design $top

    set netlist_ports [lsort [lmap port [get_ports *] { get_name $port }]]
    if {$netlist_ports ne [lsort [dict keys $signal_ports]]} { lappend failures "netlist ports differ from the layout's" }

    # The SPEF copies are of one extraction, so one of them is enough to find nets without
    # parasitics. SRAM outputs that drive nothing (the FIFOs' unused read ports) are left out.
    if {$part in {func shift}} {
        foreach corner {slow fast} {
            read_spef -corner $corner $handoff_dir/${top}_$corner.spef
        }
        with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
        if {![regexp {Found (\d+) unannotated} $annotation]} { lappend failures "no parasitic annotation report" }
        foreach line [split $annotation "\n"] {
            set name [string trim $line]
            if {$name eq "" || [string match "Found *" $name]} continue
            set pin [get_pins -quiet $name]
            if {![llength $pin]} continue
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                lappend failures "net of $name has no parasitics"
            }
        }
        set constraints $handoff_dir/${top}_$part.sdc
    } else {
        set constraints $handoff_dir/$part.sdc
    }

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
    read_sdc $constraints
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        rename $query {}
        rename ${query}_unchecked $query
    }
    foreach query [lrange $unmatched 0 9] { lappend failures "$part constraints match nothing: $query" }

    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    set expected [dict get {
        func {CCLK DCLK PCLK SCLK} shift SHIFT_CLK
        model_func {CCLK DCLK PCLK SCLK} model_shift {SHIFT_CCLK SHIFT_DCLK SHIFT_PCLK SHIFT_SCLK}
    } $part]
    if {$clocks ne $expected} { lappend failures "$part constraints define clocks {$clocks}, not {$expected}" }
}

foreach failure $failures { puts "handoff: FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "handoff: PASS $part"
