#!/bin/sh
# Infrastructure test: the top with stub core units, then a run that must fail.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/units/infrastructure"
sram="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

rtl="maloja_pkg register_map_pkg sync_bit reset_sync clock_gate sram_2p_256x32 domain_reset
     config_transfer event_transfer status_snapshot flush_control dual_clock_fifo sample_capture
     sample_feeder core_sequencer symbol_writer output_stage apb_registers config_cclk maloja_sync"
files=""
for name in $rtl; do
  files="$files $root/rtl/$name.sv"
done

# the kit's SRAM model is read in place
verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module tb_infrastructure \
  -Mdir "$build/obj" -o tb_infrastructure \
  $files "$here"/stubs/*.sv "$here/sg13g2_slgcp_1.sv" "$here/tb_infrastructure.sv" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; exit 1; }

"$build/obj/tb_infrastructure" +verilator+seed+1 | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"

# a wrong expected stream must be caught
if "$build/obj/tb_infrastructure" +inject_error > "$build/wrong.log" 2>&1; then
  echo "FAIL: a wrong expected symbol went unnoticed"
  exit 1
fi
grep -m 1 "ERROR" "$build/wrong.log" | sed 's/^/wrong stream caught: /'

echo "2 passed, 0 failed"
