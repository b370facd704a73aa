# every flop becomes its scan twin; chains are stitched after the first placement
set previous_stage 02_pins
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# The twins have two more pins, which odb can't swap in place: each flop is rebuilt under
# its own name with the same nets. Until the chains are stitched each scan input reads its
# own flop's output, so no input floats.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_dfrbp* [$master getName]]} continue
    set twin [$db findMaster sg13g2_s[string range [$master getName] 7 end]]
    set name [$inst getName]
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} { dict set nets [[$pin getMTerm] getName] [$pin getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block $name.scan_q]
        [$inst findITerm Q] connect [dict get $nets Q]
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [dict get $nets Q]
    incr swapped
}
puts "scan: $swapped flops swapped"

write_db $flow_dir/03_scan.odb
