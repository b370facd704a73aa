# libraries, design and wire values shared by every stage

# Placement, repair, routing and extraction run on eight threads whatever the machine has,
# because the placer's and router's results depend on the thread count.
set_thread_count 8
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# The technology and cell views are the flow platform's, which sign-off reads as well. Its
# via rule names and TopMetal1 pitch differ from the kit's copy, and a DEF made with one
# can't be read with the other.
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set top maloja_sync
set strap_pitch 75.0
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# options that only the layout tool knows come from its hook file
set clock_tree_options {}
proc routable_overflow {route_log overflow} { return 0 }
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

# Stages up to placement time the slow corner alone. From the clock tree on, a stage sets
# timing_corners to {slow fast} so that hold is repaired at the fast corner.
set corner_libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {[info exists timing_corners]} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        lassign [dict get $corner_libraries $corner] cells srams
        read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells.lib
        foreach master $sram_masters { read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$srams.lib }
    }
} else {
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach master $sram_masters { read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }
}

# the first stage starts from the netlist, every later one from the database before it
if {[info exists previous_stage]} {
    read_db $flow_dir/$previous_stage.odb
} else {
    read_lef $platform_lef/sg13g2_tech.lef
    read_lef $platform_lef/sg13g2_stdcell.lef
    foreach master $sram_masters { read_lef $kit/sg13g2_sram/lef/$master.lef }
    read_verilog $flow_dir/synth.v
    link_design $top
}
if {![info exists constraints_file]} { set constraints_file constraints/func.sdc }
read_sdc $constraints_file
if {[info exists clock_tree_built] && $clock_tree_built} { set_propagated_clock [all_clocks] }

# wire values of the kit's routing layers, for estimates before extraction
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04

# latches, tri-states and the clock gate without test enable stay out of repair
set_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
