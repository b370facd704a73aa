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

[power]
workload = "test=workload"

# structure
[[allow]]
what = "constant_output"
names = ["apb_pready", "apb_pslverr"]
reason = "the register bus has no wait states and no error response"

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
        "u_input_fifo.write_block_acknowledge", "u_input_fifo.write_clear_acknowledge",
        "u_input_fifo.read_block_acknowledge", "u_input_fifo.read_clear_acknowledge",
        "u_output_fifo.write_block_acknowledge", "u_output_fifo.write_clear_acknowledge",
        "u_output_fifo.read_block_acknowledge", "u_output_fifo.read_clear_acknowledge"]
reason = "flush requests and acknowledges, levels held until every side has answered"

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
