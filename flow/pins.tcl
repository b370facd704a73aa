# block pins at the released sides and order
set previous_stage 01_floorplan
source flow/setup.tcl
# Every signal pin keeps its side, order and spacing from release 3.1 (samples west, symbols
# east, everything else south). The side pins sit the same distance below the turned FIFOs
# as before, and the south pins move with the south row's west end; the floorplan check holds
# the layout to the table.
source flow/pin_positions.tcl

write_db $flow_dir/02_pins.odb
