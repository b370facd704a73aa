# picture of release 3.1's routed block after the ECO; the lower metals and fill cells are left out to keep it legible
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def build/eco2/final.def
save_image -resolution 1.55 \
    -display_option {Layers/Metal1 false} -display_option {Layers/Metal2 false} \
    -display_option {Layers/Metal3 false} -display_option {{Instances/Physical/Fill cell} false} \
    build/eco2/layout.png
