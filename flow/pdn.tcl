# power grid: Metal1 rails, TopMetal1 straps, Metal5 straps over the strips
set previous_stage 03_scan
source flow/setup.tcl
set block [ord::get_db_block]

# supply nets; the SRAM array supply joins VDD
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SRAM instances by orientation: the strips stand upright, the FIFOs are turned
set strips {}
set fifos {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pattern "^[string map {\\ \\\\ [ \\[ ] \\] . \\. \$ \\\$} [$inst getName]]\$"
    if {[$inst getOrient] in {R90 R270}} {
        lappend fifos $pattern
        set fifo_left [expr {[[$inst getBBox] xMin] / double([$block getDbUnitsPerMicron])}]
    } else {
        lappend strips $pattern
    }
}

# Core grid; its TopMetal1 straps are the block's supply pins. The cell rails run parallel
# to Metal5 and reach TopMetal1 by via stacks, so Metal5 carries straps only over the
# strips and stays free for signals elsewhere. The floorplan put both FIFOs on one phase
# of the strap pitch, and VDD straps 31 um and 106 um into a FIFO cross its VDD! band and
# its VDDARRAY! band in either turn.
set core_left [expr {[[ord::get_db_core] xMin] / double([$block getDbUnitsPerMicron])}]
set strap_width 4.0
set strap_offset [expr {fmod($fifo_left + 31.0 - $strap_width / 2 - $core_left, $strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The strips' supply stripes run upright on Metal4, VDD! in the band by the pins and
# VDDARRAY! in the far band. Horizontal Metal5 straps 8 um apart cross both bands with
# both nets, and reach the core's TopMetal1 straps.
define_pdn_grid -name strips -macro -instances $strips
add_pdn_stripe -grid strips -layer Metal5 -width 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid strips -layers {Metal4 Metal5}
add_pdn_connect -grid strips -layers {Metal5 TopMetal1}

# The turned FIFOs' stripes lie horizontal, parallel to Metal5, so the core's upright
# TopMetal1 straps reach them by via stacks, and no Metal5 strap runs over them.
define_pdn_grid -name fifos -macro -instances $fifos
add_pdn_connect -grid fifos -layers {Metal4 TopMetal1}

pdngen

write_db $flow_dir/04_pdn.odb
