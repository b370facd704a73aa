#!/bin/sh
# Infrastructure test: the top with stub core units, the directed flush cases, then a run that
# must fail. RTL_DIR points the test at another copy of the RTL.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl_dir="${RTL_DIR:-$root/rtl}"
build="${BUILD_DIR:-$root/build/units/infrastructure}"
sram="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cases="stopped_reader held_word long_output_reset closing_window cut_frame closed_decoder
       stop_and_reset restop restop_random"
mkdir -p "$build"

rtl="maloja_pkg register_map_pkg sync_bit reset_sync clock_gate sram_2p_256x32 domain_reset
     config_transfer event_transfer status_snapshot flush_control dual_clock_fifo sample_capture
     sample_feeder core_sequencer symbol_writer output_stage apb_registers config_cclk maloja_sync"
files=""
for name in $rtl; do
  files="$files $rtl_dir/$name.sv"
done

# the kit's SRAM model is read in place
verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module tb_infrastructure \
  -Mdir "$build/obj" -o tb_infrastructure \
  $files "$here"/stubs/*.sv "$here/sg13g2_slgcp_1.sv" "$here/tb_infrastructure.sv" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; exit 1; }

passed=0
failed=0

"$build/obj/tb_infrastructure" +verilator+seed+1 > "$build/run.log" 2>&1 || true
if grep -q '^PASS' "$build/run.log"; then
  passed=$((passed + 1))
  grep '^FIGURE' "$build/run.log"
  echo "main sequence: PASS"
else
  failed=$((failed + 1))
  grep -m 5 -e ERROR -e FAIL "$build/run.log" || true
  echo "main sequence: FAIL"
fi

for name in $cases; do
  "$build/obj/tb_infrastructure" +verilator+seed+1 +case=$name > "$build/$name.log" 2>&1 || true
  if grep -q '^PASS' "$build/$name.log"; then
    passed=$((passed + 1))
    grep '^FIGURE' "$build/$name.log" || true
    echo "$name: PASS"
  else
    failed=$((failed + 1))
    grep -e '^FIGURE' "$build/$name.log" || true
    grep -m 3 -e ERROR -e FAIL "$build/$name.log" || true
    echo "$name: FAIL"
  fi
done

# a wrong expected stream must be caught
if "$build/obj/tb_infrastructure" +inject_error > "$build/wrong.log" 2>&1; then
  failed=$((failed + 1))
  echo "FAIL: a wrong expected symbol went unnoticed"
else
  passed=$((passed + 1))
  grep -m 1 "ERROR" "$build/wrong.log" | sed 's/^/wrong stream caught: /'
fi

# The flush order monitor can only see a side taken as blocked too early in a flush where that
# side acknowledged after the other one, so every side must do so in at least one run.
for log in "$build/run.log" $(for name in $cases; do echo "$build/$name.log"; done); do
  grep '^FIGURE .* flush clears' "$log" || true
done | awk '
  / input flush/ { input_write += $10; input_read += $13 }
  / output flush/ { output_write += $10; output_read += $13 }
  END {
    printf "flushes with a side acknowledging last: input SCLK %d CCLK %d, output CCLK %d DCLK %d\n",
           input_write, input_read, output_write, output_read
    exit !(input_write > 0 && input_read > 0 && output_write > 0 && output_read > 0)
  }' && passed=$((passed + 1)) || {
  failed=$((failed + 1))
  echo "FAIL: a FIFO side never acknowledged a flush's block after the other side"
}

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
