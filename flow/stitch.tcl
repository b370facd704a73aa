# scan chains stitched by location in the placed design
set previous_stage 05_place
source flow/setup.tcl

source flow/scan_stitch.tcl

# the stitch adds gates on the scan outputs: supplies and a legal place for them
global_connect
detailed_placement
check_placement

write_db $flow_dir/06_stitch.odb
write_def $flow_dir/placed.def
write_verilog $flow_dir/placed.v
