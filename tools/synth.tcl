# gatesyn script: gatesyn tools/synth.tcl FILELIST "SDC.." NETLIST STAGES
lassign $argv file_list sdc_files netlist stages_dir

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top maloja_sync

set_thread_count 8

# libraries, slow corner; the cells set the time unit, so the macros come last
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# cells left to later steps: scan flops come in by swap, delay cells with hold repair
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Enables shared by four register bits or more become clock gates, below the root gates.
# The kit's library marks the gate with test enable don't-use, and naming it here is what
# frees it. Its test enable comes out tied low until the scan stitch joins it to scan_en.
# An enable is gated only where the registers' asynchronous clear is timed to their clock.
# A gate drives at most 8 flops, the kit's fanout limit, so it takes the place of a leaf
# buffer of the clock tree. Left to itself synthesis stopped at 6, and the core tree
# needed half again as many buffers to balance the extra gates.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8

# registers pair with the RTL by name and polarity, for the sign-off rtl check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set sources {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $channel
read_rtl -top $top {*}$sources
link_design $top

foreach sdc_file $sdc_files { read_sdc -read_dir /opt/signoff $sdc_file }

synthesize -effort medium -stages $stages_dir

report_results
report_cell_usage
write_netlist $netlist
