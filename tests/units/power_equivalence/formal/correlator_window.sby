[tasks]
prove
broken

[options]
mode prove
depth 1

[engines]
smtbmc yices

[script]
plugin -i slang
prove: read_slang frame_sync_correlator_release_1_1.sv frame_sync_correlator.sv correlator_window.sv --top correlator_window
broken: read_slang frame_sync_correlator_release_1_1.sv frame_sync_correlator_broken.sv correlator_window.sv --top correlator_window
prep -top correlator_window

[files]
../reference/frame_sync_correlator_release_1_1.sv
../../../../rtl/frame_sync_correlator.sv
correlator_window.sv
broken: frame_sync_correlator_broken.sv ../../../../build/units/power_equivalence/broken/frame_sync_correlator.sv
