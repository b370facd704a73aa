# stitch a placed database outside the flow: SCAN_DB in, SCAN_DIR out
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(SCAN_DB)
set scan_chain_file $::env(SCAN_DIR)/scan_chains.txt
source flow/scan_stitch.tcl
write_verilog $::env(SCAN_DIR)/stitched.v
write_db $::env(SCAN_DIR)/stitched.odb
