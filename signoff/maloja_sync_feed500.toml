# Maloja-SYNC static drop with the chip's TopMetal2 straps at a 500 um pitch, twice that of
# the sign-off configuration. A sensitivity estimate only: the sign-off's own figure is the
# one from signoff/maloja_sync.toml.
include = "signoff/maloja_sync.limits.toml"
name = "maloja_sync-feed500"
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"

# static drop fed where an assumed chip TopMetal2 grid crosses the block's TopMetal1 straps
[power.sources]
# written by scripts/power_sources.py, TopMetal2 pitch 500 um
VDD = [["TopMetal1", 39.08, 260.71], ["TopMetal1", 39.08, 760.71], ["TopMetal1", 114.08, 260.71], ["TopMetal1", 114.08, 760.71], ["TopMetal1", 189.08, 260.71], ["TopMetal1", 189.08, 760.71], ["TopMetal1", 264.08, 260.71], ["TopMetal1", 264.08, 760.71], ["TopMetal1", 339.08, 260.71], ["TopMetal1", 339.08, 760.71], ["TopMetal1", 414.08, 260.71], ["TopMetal1", 414.08, 760.71], ["TopMetal1", 489.08, 260.71], ["TopMetal1", 489.08, 760.71], ["TopMetal1", 564.08, 260.71], ["TopMetal1", 564.08, 760.71], ["TopMetal1", 639.08, 260.71], ["TopMetal1", 639.08, 760.71], ["TopMetal1", 714.08, 260.71], ["TopMetal1", 714.08, 760.71], ["TopMetal1", 789.08, 260.71], ["TopMetal1", 789.08, 760.71], ["TopMetal1", 864.08, 260.71], ["TopMetal1", 864.08, 760.71], ["TopMetal1", 939.08, 260.71], ["TopMetal1", 939.08, 760.71], ["TopMetal1", 1014.08, 260.71], ["TopMetal1", 1014.08, 760.71], ["TopMetal1", 1089.08, 260.71], ["TopMetal1", 1089.08, 760.71], ["TopMetal1", 1164.08, 260.71], ["TopMetal1", 1164.08, 760.71], ["TopMetal1", 1239.08, 260.71], ["TopMetal1", 1239.08, 760.71], ["TopMetal1", 1314.08, 260.71], ["TopMetal1", 1314.08, 760.71], ["TopMetal1", 1389.08, 260.71], ["TopMetal1", 1389.08, 760.71], ["TopMetal1", 1464.08, 260.71], ["TopMetal1", 1464.08, 760.71], ["TopMetal1", 1539.08, 260.71], ["TopMetal1", 1539.08, 760.71], ["TopMetal1", 1614.08, 260.71], ["TopMetal1", 1614.08, 760.71]]
VSS = [["TopMetal1", 76.58, 260.71], ["TopMetal1", 76.58, 760.71], ["TopMetal1", 151.58, 260.71], ["TopMetal1", 151.58, 760.71], ["TopMetal1", 226.58, 260.71], ["TopMetal1", 226.58, 760.71], ["TopMetal1", 301.58, 260.71], ["TopMetal1", 301.58, 760.71], ["TopMetal1", 376.58, 260.71], ["TopMetal1", 376.58, 760.71], ["TopMetal1", 451.58, 260.71], ["TopMetal1", 451.58, 760.71], ["TopMetal1", 526.58, 260.71], ["TopMetal1", 526.58, 760.71], ["TopMetal1", 601.58, 260.71], ["TopMetal1", 601.58, 760.71], ["TopMetal1", 676.58, 260.71], ["TopMetal1", 676.58, 760.71], ["TopMetal1", 751.58, 260.71], ["TopMetal1", 751.58, 760.71], ["TopMetal1", 826.58, 260.71], ["TopMetal1", 826.58, 760.71], ["TopMetal1", 901.58, 260.71], ["TopMetal1", 901.58, 760.71], ["TopMetal1", 976.58, 260.71], ["TopMetal1", 976.58, 760.71], ["TopMetal1", 1051.58, 260.71], ["TopMetal1", 1051.58, 760.71], ["TopMetal1", 1126.58, 260.71], ["TopMetal1", 1126.58, 760.71], ["TopMetal1", 1201.58, 260.71], ["TopMetal1", 1201.58, 760.71], ["TopMetal1", 1276.58, 260.71], ["TopMetal1", 1276.58, 760.71], ["TopMetal1", 1351.58, 260.71], ["TopMetal1", 1351.58, 760.71], ["TopMetal1", 1426.58, 260.71], ["TopMetal1", 1426.58, 760.71], ["TopMetal1", 1501.58, 260.71], ["TopMetal1", 1501.58, 760.71], ["TopMetal1", 1576.58, 260.71], ["TopMetal1", 1576.58, 760.71]]
