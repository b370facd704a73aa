# Maloja-SYNC sign-off configuration; the limits come from the specification
include = "signoff/maloja_sync.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

# scan chains are stitched after the first global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# the workload at the 150 MHz grade's clocks: CCLK 6.667 ns, SCLK 1.5 CCLK periods
[power]
workload = "test=workload"

# the 150 MHz grade: CCLK at 6.667 ns at most
[[goal]]
figure = "period_ns"
max = 6.667

# release 2.0's 37.3 mW at 45 Mbaud scaled to the grade's 50 Mbaud, on the bench's workload at
# the typical corner; the project's SRAM count holds its corrected total to the same bound
[[goal]]
figure = "power_mw"
max = 41.4

# structure
[[allow]]
what = "constant_output"
names = ["apb_pslverr"]
reason = "the register bus has no error response; apb_pready follows the register file's reset, so only the error output is constant"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register is wider than 18 bits, so the top write-data bits are never stored"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset is asserted asynchronously and released through each domain's own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.write_gray", "u_input_fifo.read_gray", "u_output_fifo.write_gray", "u_output_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changes at each step"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cclk.u_transfer.request", "u_config_cclk.u_transfer.acknowledge",
        "u_input_config_transfer.request", "u_input_config_transfer.acknowledge",
        "u_output_config_transfer.request", "u_output_config_transfer.acknowledge",
        "u_status_snapshot.request", "u_status_snapshot.acknowledge",
        "u_overflow_transfer.flag", "u_overflow_transfer.acknowledge",
        "u_drop_transfer.flag", "u_drop_transfer.acknowledge"]
reason = "request and acknowledge levels of four-phase handshakes, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_flush.block_request", "u_input_flush.clear_request",
        "u_output_flush.block_request", "u_output_flush.clear_request",
        "u_input_flush.generation", "u_output_flush.generation",
        "u_input_fifo.write_block_acknowledge", "u_input_fifo.write_block_generation",
        "u_input_fifo.write_clear_generation",
        "u_input_fifo.read_block_acknowledge", "u_input_fifo.read_block_generation",
        "u_input_fifo.read_clear_generation",
        "u_output_fifo.write_block_acknowledge", "u_output_fifo.write_block_generation",
        "u_output_fifo.write_clear_generation",
        "u_output_fifo.read_block_acknowledge", "u_output_fifo.read_block_generation",
        "u_output_fifo.read_clear_generation"]
reason = "flush requests and acknowledges, levels held until every side has answered; the flush generation toggles only as the block request rises, and a side's generation only at an edge where its acknowledge is or becomes 1, so a single changing bit crosses at a time or the reading counts for no flush"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.clock_stop", "u_apb_registers.soft_reset",
        "u_sclk_stop_sync.data_out", "u_cclk_stop_sync.data_out", "u_output_stage.gate_closed",
        "u_sclk_reset.u_soft_reset_sync.data_out", "u_cclk_reset.u_soft_reset_sync.data_out",
        "u_dclk_reset.u_soft_reset_sync.data_out"]
reason = "clock-stop and soft-reset request levels from the register bus, and the gate and reset states reported back"

[[crossing]]
scheme = "qualified"
from = ["u_config_cclk.u_transfer.hold", "u_input_config_transfer.hold", "u_output_config_transfer.hold"]
to = ["u_config_cclk.u_transfer.shadow", "u_input_config_transfer.shadow", "u_output_config_transfer.shadow"]
reason = "configuration words held stable from the request until the acknowledge, loaded only by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_snapshot.captured"]
to = ["u_status_snapshot.value"]
reason = "status word held stable from the capture until the acknowledge, loaded only by the synchronized acknowledge"

# Design review V2's runs must keep failing on release 3.0's frame synchronizer: each fault plants
# it, and the run that carries V2's cases must then fail, so that a placed search that no longer
# meets its false slot leaves a fault uncaught. A run with two or three of the cases fails when
# any of them does.
[[fault]]
name = "release30_frame_sync_overflow"
patch = "tests/faults/release30_frame_sync.patch"
fails = "bench:run/test=overflow,sclk_ns=10.0,then=overflow_56_16550_0,overflow_11_44000_30000,faded_sofs_38000_0"

[[fault]]
name = "release30_frame_sync_soft_reset_sclk"
patch = "tests/faults/release30_frame_sync.patch"
fails = "bench:run/test=soft_reset_sclk,sclk_ns=10.0,then=overflow_14_43000_30000,resets_17_34200_30000,resets_20_11000"

[[fault]]
name = "release30_frame_sync_soft_reset_cclk"
patch = "tests/faults/release30_frame_sync.patch"
fails = "bench:run/test=soft_reset_cclk,sclk_ns=10.0,then=overflow_4_350_0,resets_21_21000_0"

# A write of TIMING_GAIN alone must start the transfer of the CCLK register set: with the write's
# strobe gone, every bench run still passes, since each of its TIMING_GAIN writes shares a CCLK
# stop with another CCLK write or is followed by one before anything reads its effect, so the
# port unit test writes every configuration register alone.
[[fault]]
name = "timing_gain_write_without_transfer"
patch = "tests/faults/timing_gain_write.patch"
command = "sh tests/units/ports/run.sh"
says = "CONFIG_BUSY 0 in the read right after a write of TIMING_GAIN alone"

# static drop fed where an assumed chip TopMetal2 grid crosses the block's TopMetal1 straps
[power.sources]
# written by scripts/power_sources.py, TopMetal2 pitch 250 um
VDD = [["TopMetal1", 39.08, 135.71], ["TopMetal1", 39.08, 385.71], ["TopMetal1", 39.08, 635.71], ["TopMetal1", 39.08, 885.71], ["TopMetal1", 114.08, 135.71], ["TopMetal1", 114.08, 385.71], ["TopMetal1", 114.08, 635.71], ["TopMetal1", 114.08, 885.71], ["TopMetal1", 189.08, 135.71], ["TopMetal1", 189.08, 385.71], ["TopMetal1", 189.08, 635.71], ["TopMetal1", 189.08, 885.71], ["TopMetal1", 264.08, 135.71], ["TopMetal1", 264.08, 385.71], ["TopMetal1", 264.08, 635.71], ["TopMetal1", 264.08, 885.71], ["TopMetal1", 339.08, 135.71], ["TopMetal1", 339.08, 385.71], ["TopMetal1", 339.08, 635.71], ["TopMetal1", 339.08, 885.71], ["TopMetal1", 414.08, 135.71], ["TopMetal1", 414.08, 385.71], ["TopMetal1", 414.08, 635.71], ["TopMetal1", 414.08, 885.71], ["TopMetal1", 489.08, 135.71], ["TopMetal1", 489.08, 385.71], ["TopMetal1", 489.08, 635.71], ["TopMetal1", 489.08, 885.71], ["TopMetal1", 564.08, 135.71], ["TopMetal1", 564.08, 385.71], ["TopMetal1", 564.08, 635.71], ["TopMetal1", 564.08, 885.71], ["TopMetal1", 639.08, 135.71], ["TopMetal1", 639.08, 385.71], ["TopMetal1", 639.08, 635.71], ["TopMetal1", 639.08, 885.71], ["TopMetal1", 714.08, 135.71], ["TopMetal1", 714.08, 385.71], ["TopMetal1", 714.08, 635.71], ["TopMetal1", 714.08, 885.71], ["TopMetal1", 789.08, 135.71], ["TopMetal1", 789.08, 385.71], ["TopMetal1", 789.08, 635.71], ["TopMetal1", 789.08, 885.71], ["TopMetal1", 864.08, 135.71], ["TopMetal1", 864.08, 385.71], ["TopMetal1", 864.08, 635.71], ["TopMetal1", 864.08, 885.71], ["TopMetal1", 939.08, 135.71], ["TopMetal1", 939.08, 385.71], ["TopMetal1", 939.08, 635.71], ["TopMetal1", 939.08, 885.71], ["TopMetal1", 1014.08, 135.71], ["TopMetal1", 1014.08, 385.71], ["TopMetal1", 1014.08, 635.71], ["TopMetal1", 1014.08, 885.71], ["TopMetal1", 1089.08, 135.71], ["TopMetal1", 1089.08, 385.71], ["TopMetal1", 1089.08, 635.71], ["TopMetal1", 1089.08, 885.71], ["TopMetal1", 1164.08, 135.71], ["TopMetal1", 1164.08, 385.71], ["TopMetal1", 1164.08, 635.71], ["TopMetal1", 1164.08, 885.71], ["TopMetal1", 1239.08, 135.71], ["TopMetal1", 1239.08, 385.71], ["TopMetal1", 1239.08, 635.71], ["TopMetal1", 1239.08, 885.71], ["TopMetal1", 1314.08, 135.71], ["TopMetal1", 1314.08, 385.71], ["TopMetal1", 1314.08, 635.71], ["TopMetal1", 1314.08, 885.71], ["TopMetal1", 1389.08, 135.71], ["TopMetal1", 1389.08, 385.71], ["TopMetal1", 1389.08, 635.71], ["TopMetal1", 1389.08, 885.71], ["TopMetal1", 1464.08, 135.71], ["TopMetal1", 1464.08, 385.71], ["TopMetal1", 1464.08, 635.71], ["TopMetal1", 1464.08, 885.71], ["TopMetal1", 1539.08, 135.71], ["TopMetal1", 1539.08, 385.71], ["TopMetal1", 1539.08, 635.71], ["TopMetal1", 1539.08, 885.71], ["TopMetal1", 1614.08, 135.71], ["TopMetal1", 1614.08, 385.71], ["TopMetal1", 1614.08, 635.71], ["TopMetal1", 1614.08, 885.71]]
VSS = [["TopMetal1", 76.58, 135.71], ["TopMetal1", 76.58, 385.71], ["TopMetal1", 76.58, 635.71], ["TopMetal1", 76.58, 885.71], ["TopMetal1", 151.58, 135.71], ["TopMetal1", 151.58, 385.71], ["TopMetal1", 151.58, 635.71], ["TopMetal1", 151.58, 885.71], ["TopMetal1", 226.58, 135.71], ["TopMetal1", 226.58, 385.71], ["TopMetal1", 226.58, 635.71], ["TopMetal1", 226.58, 885.71], ["TopMetal1", 301.58, 135.71], ["TopMetal1", 301.58, 385.71], ["TopMetal1", 301.58, 635.71], ["TopMetal1", 301.58, 885.71], ["TopMetal1", 376.58, 135.71], ["TopMetal1", 376.58, 385.71], ["TopMetal1", 376.58, 635.71], ["TopMetal1", 376.58, 885.71], ["TopMetal1", 451.58, 135.71], ["TopMetal1", 451.58, 385.71], ["TopMetal1", 451.58, 635.71], ["TopMetal1", 451.58, 885.71], ["TopMetal1", 526.58, 135.71], ["TopMetal1", 526.58, 385.71], ["TopMetal1", 526.58, 635.71], ["TopMetal1", 526.58, 885.71], ["TopMetal1", 601.58, 135.71], ["TopMetal1", 601.58, 385.71], ["TopMetal1", 601.58, 635.71], ["TopMetal1", 601.58, 885.71], ["TopMetal1", 676.58, 135.71], ["TopMetal1", 676.58, 385.71], ["TopMetal1", 676.58, 635.71], ["TopMetal1", 676.58, 885.71], ["TopMetal1", 751.58, 135.71], ["TopMetal1", 751.58, 385.71], ["TopMetal1", 751.58, 635.71], ["TopMetal1", 751.58, 885.71], ["TopMetal1", 826.58, 135.71], ["TopMetal1", 826.58, 385.71], ["TopMetal1", 826.58, 635.71], ["TopMetal1", 826.58, 885.71], ["TopMetal1", 901.58, 135.71], ["TopMetal1", 901.58, 385.71], ["TopMetal1", 901.58, 635.71], ["TopMetal1", 901.58, 885.71], ["TopMetal1", 976.58, 135.71], ["TopMetal1", 976.58, 385.71], ["TopMetal1", 976.58, 635.71], ["TopMetal1", 976.58, 885.71], ["TopMetal1", 1051.58, 135.71], ["TopMetal1", 1051.58, 385.71], ["TopMetal1", 1051.58, 635.71], ["TopMetal1", 1051.58, 885.71], ["TopMetal1", 1126.58, 135.71], ["TopMetal1", 1126.58, 385.71], ["TopMetal1", 1126.58, 635.71], ["TopMetal1", 1126.58, 885.71], ["TopMetal1", 1201.58, 135.71], ["TopMetal1", 1201.58, 385.71], ["TopMetal1", 1201.58, 635.71], ["TopMetal1", 1201.58, 885.71], ["TopMetal1", 1276.58, 135.71], ["TopMetal1", 1276.58, 385.71], ["TopMetal1", 1276.58, 635.71], ["TopMetal1", 1276.58, 885.71], ["TopMetal1", 1351.58, 135.71], ["TopMetal1", 1351.58, 385.71], ["TopMetal1", 1351.58, 635.71], ["TopMetal1", 1351.58, 885.71], ["TopMetal1", 1426.58, 135.71], ["TopMetal1", 1426.58, 385.71], ["TopMetal1", 1426.58, 635.71], ["TopMetal1", 1426.58, 885.71], ["TopMetal1", 1501.58, 135.71], ["TopMetal1", 1501.58, 385.71], ["TopMetal1", 1501.58, 635.71], ["TopMetal1", 1501.58, 885.71], ["TopMetal1", 1576.58, 135.71], ["TopMetal1", 1576.58, 385.71], ["TopMetal1", 1576.58, 635.71], ["TopMetal1", 1576.58, 885.71]]
