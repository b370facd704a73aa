# parasitics of the routed design, written nominal and for the slow and fast corners

# The kit's extraction rules are nominal. Capacitance is taken 12 % higher at the slow
# corner and 12 % lower at the fast one, the spread of the kit's other rule sets.
proc write_corner_parasitics {prefix} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $prefix.spef

    set channel [open $prefix.spef]
    set nominal [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set channel [open ${prefix}_$corner.spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
        close $channel
    }
}
