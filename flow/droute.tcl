# detailed route, fill cells and the final views
set previous_stage 08_groute
set timing_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl

# Eight threads, whatever the machine has, so that runs compare.
set_thread_count 8
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
read_guides $flow_dir/08_groute.guide

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $flow_dir/09_droute_drc.rpt -verbose 1

# Fill cells only: the kit's decap cells break the Metal1 spacing rule (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $flow_dir/09_droute.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/final.v
