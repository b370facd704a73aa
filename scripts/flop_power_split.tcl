# Split the flops' power of a sign-off power run by the pin whose toggling it comes from.
# Run with POWER_RUN set to the run's folder (the one holding power/, activity/, layout/ and
# parasitics/): openroad -no_init -exit scripts/flop_power_split.tcl
# Each step sets the activity of one more flop pin to zero and prints the flops' power left.
set run $::env(POWER_RUN)
set spef [lindex [glob $run/parasitics/typ*.spef] 0]

read_liberty [lindex [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib] 0]
foreach lib [glob $run/power/macro*.lib] { read_liberty $lib }
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

set flops [get_cells -filter "ref_name =~ sg13g2_sdf*"]
if {[llength $flops] == 0} {
    puts "FLOP POWER SPLIT FAIL: no flops"
    exit 1
}

proc flop_power {} {
    set total 0.0
    foreach flop $::flops {
        set total [expr {$total + [lindex [sta::instance_power $flop [sta::cmd_scene]] 3]}]
    }
    return [expr {$total * 1e3}]
}

set left [flop_power]
puts [format "flops %d, power %.3f mW" [llength $flops] $left]
foreach pin_name {D SCD CLK} {
    foreach flop $flops {
        set pin [get_pins -quiet [get_full_name $flop]/$pin_name]
        if {$pin eq ""} {
            puts "FLOP POWER SPLIT FAIL: [get_full_name $flop] has no pin $pin_name"
            exit 1
        }
        set_power_activity -pins $pin -density 0 -duty 0.5
    }
    set now [flop_power]
    puts [format "%-4s %.3f mW, %.3f mW left" $pin_name [expr {$left - $now}] $now]
    set left $now
}
puts [format "rest (output, reset and leakage) %.3f mW" $left]
puts "FLOP POWER SPLIT DONE"
