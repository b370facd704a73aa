# cell and wire delays of the routed design at one corner, as SDF for the timed simulation
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(TIMED_SIM_CORNER)
set database $::env(TIMED_SIM_DB)
set parasitics $::env(TIMED_SIM_SPEF)
set sdf_file $::env(TIMED_SIM_SDF)
set ports_file $::env(TIMED_SIM_PORTS_SDF)
foreach path [list $database $parasitics] {
    if {![file exists $path]} { error "sdf: no file $path" }
}

# One corner a session, with the kit's cells and SRAMs. The SRAMs have no view at -40 C,
# so the fast corner takes their -55 C one.
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corner_names {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $sram_corner_names $corner].lib
}
read_db $database
read_spef $parasitics
# the constraints' port helper reads the clock arrivals only once the tree is marked built
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The arcs that the case analysis of the constraints turns off are written too, because the
# simulation sees every path.
file mkdir [file dirname $sdf_file]
write_sdf -digits 4 -compute_unused_arcs $sdf_file.new

# The port budgets count from each clock's mean arrival at its registers, and the testbench
# drives its inputs at the clock pin's edge. Each data input is delayed by the mean arrival
# of its clock, as the chip that meets the budgets would deliver it. The delays are added
# to the wires from the port, so that the block's own delays stay as written above.
set port_clocks {
    SCLK {smp_valid smp_i smp_q}
    DCLK {sym_ready}
    PCLK {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}
}
set channel [open $sdf_file.new]
set block_delays [read $channel]
close $channel
set lines {}
dict for {clock ports} $port_clocks {
    set arrival [mean_clock_arrival $clock]
    if {$arrival <= 0.0} { error "sdf: no clock arrival of $clock" }
    puts [format "sdf: %s mean clock arrival %.4f ns" $clock $arrival]
    foreach port $ports {
        set pattern "\\(INTERCONNECT (${port}(?:\\\[\\d+\\\])?) (\\S+) "
        foreach {match source load} [regexp -all -inline -line $pattern $block_delays] {
            lappend lines [format "    (INTERCONNECT %s %s (%.4f::%.4f) (%.4f::%.4f))" \
                $source $load $arrival $arrival $arrival $arrival]
        }
    }
}
if {![llength $lines]} { error "sdf: no input port wires found" }

set channel [open $ports_file.new w]
puts $channel "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"maloja_sync\")\n (DIVIDER /)\n (TIMESCALE 1ns)"
puts $channel " (CELL\n  (CELLTYPE \"maloja_sync\")\n  (INSTANCE)\n  (DELAY\n   (INCREMENT"
puts $channel [join $lines "\n"]
puts $channel "   )\n  )\n )\n)"
close $channel

file rename -force $sdf_file.new $sdf_file
file rename -force $ports_file.new $ports_file
puts "sdf: $corner corner written to $sdf_file, [llength $lines] port wires delayed in $ports_file"
