# hand-off views of the routed block, one view per session
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_dir $::env(ROUTED_DIR)
set routed_db $::env(ROUTED_DB)
set handoff_dir $::env(HANDOFF_DIR)
set top maloja_sync
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set view $::env(HANDOFF_VIEW)

# cell and SRAM libraries and parasitics of each corner
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C final_slow.spef}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C final.spef}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C final_fast.spef}
}

# abstract: every layer that the block routes on is blocked over the whole die, and the
# TopMetal1 straps stay supply pins for the chip's grid to reach from TopMetal2
if {$view eq "abstract"} {
    read_db $routed_db
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
    exit
}

# The mode constraints are written as the timer resolved them, so they read without the
# sign-off helper and name the same reference registers as the routed timing. A timing
# model holds one corner, from the model constraints of its mode.
if {$view in {func shift}} {
    set timing_corners {slow fast}
    set sdc_file constraints/$view.sdc
    set output $handoff_dir/${top}_$view.sdc
} elseif {[regexp {^shift_(slow|typ|fast)$} $view -> corner]} {
    set timing_corners [list $corner]
    set sdc_file $handoff_dir/model_shift.sdc
    set library ${top}_$view
    set output $handoff_dir/$library.lib
} else {
    set timing_corners [list $view]
    set sdc_file $handoff_dir/model_func.sdc
    set library ${top}_$view
    set output $handoff_dir/$library.lib
}

define_corners {*}$timing_corners
foreach corner $timing_corners {
    lassign [dict get $corner_views $corner] cells srams
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells.lib
    foreach master $sram_masters { read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$srams.lib }
}
read_db $routed_db
foreach corner $timing_corners {
    read_spef -corner $corner $flow_dir/[lindex [dict get $corner_views $corner] 2]
}

set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {$view in {func shift}} {
    write_sdc -digits 4 $output
} else {
    write_timing_model -corner $timing_corners -library_name $library -cell_name $top $output
}
