# parasitics of the routed design, nominal and for each corner
set previous_stage 09_droute
source flow/setup.tcl

extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $flow_dir/final.spef

# The kit's rules are nominal. Capacitance is taken 12 % higher at the slow corner and 12 %
# lower at the fast one, the spread of the kit's other rule sets.
set channel [open $flow_dir/final.spef]
set nominal [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
    set channel [open $flow_dir/final_$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $channel
}
