# block pins at the positions of the released layouts
set previous_stage 01_floorplan
source flow/setup.tcl
# Every signal pin stays where releases 1.0 and 1.1 had it (samples west, symbols east,
# everything else south), so that the chip's floorplan takes any later release in place.
# The positions come from release 1.1's routed DEF; the floorplan check holds the layout to them.
source flow/pin_positions.tcl

write_db $flow_dir/02_pins.odb
