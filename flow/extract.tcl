# parasitics of the routed design, nominal and for each corner
set previous_stage 10_eco
source flow/setup.tcl
source flow/parasitics.tcl

write_corner_parasitics $flow_dir/final
