# Every setup path at the slow corner with less than a threshold of slack, one per endpoint,
# on a routed database with extracted parasitics. It reads the Liberty views that sign-off
# reads (the flow platform's), so that its slacks are sign-off's; the layout stages time
# with the kit's own views, which read CCLK's logic paths about 0.3 ns slower.
# scripts/path_classes.py groups the paths into classes.
#   PATH_DB     routed database
#   PATH_SPEF   its slow-corner parasitics
#   PATH_SDC    functional constraints
#   PATH_SLACK  threshold in ns
#   PATH_OUT    report file
foreach name {PATH_DB PATH_SPEF PATH_SDC PATH_SLACK PATH_OUT} {
    if {![info exists ::env($name)]} { error "path classes: $name is not set" }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_db $::env(PATH_DB)
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(PATH_SLACK) -format full -digits 4 > $::env(PATH_OUT)
puts "paths under $::env(PATH_SLACK) ns written to $::env(PATH_OUT)"
