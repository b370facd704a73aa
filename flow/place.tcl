# global placement, design repair and legal placement
set previous_stage 04_pdn
source flow/setup.tcl

# Signals stay on Metal1 to Metal5; TopMetal1 carries the grid and TopMetal2 is the chip's.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# The cells fill about 45 % of the room that macros and halos leave. A target density of
# 0.65 keeps each unit's logic together and still leaves room for the clock trees and
# repair buffers. Timing drives the placement because core paths use most of the 7.4 ns
# period, and routability because the strips close Metal1 to Metal4 along both long edges.
global_placement -timing_driven -routability_driven -density 0.65

# a buffer at every signal port, buffer trees for the scan enable and resets, fan-out at
# most 8, slew and load limits
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

write_db $flow_dir/05_place.odb
