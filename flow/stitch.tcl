# scan chains stitched by location in the placed design
set previous_stage 05_place
source flow/setup.tcl

source flow/scan_stitch.tcl

# The chains' ports get a buffer next to the pin, as placement gave every other signal port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port [$block getBTerms] {
    if {![string match scan_in* [$port getName]] && ![string match scan_out* [$port getName]]} continue
    set pins [[$port getNet] getITerms]
    set master [[[lindex $pins 0] getInst] getMaster]
    if {[llength $pins] == 1 && [string match sg13g2_buf_* [$master getName]]} continue
    set box [$port getBBox]
    insert_buffer -net [get_nets -of_objects [get_ports [$port getName]]] -buffer_cell sg13g2_buf_2 \
        -buffer_name scan_port_buffer -net_name scan_port_net \
        -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# the stitch adds gates on the scan outputs: supplies and a legal place for them
global_connect
detailed_placement
check_placement

write_db $flow_dir/06_stitch.odb
write_def $flow_dir/placed.def
write_verilog $flow_dir/placed.v
