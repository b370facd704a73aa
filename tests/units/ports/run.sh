#!/bin/sh
# Port tests: APB accesses against the chip reset and configuration writes made one at a time, on
# the top with the infrastructure test's stub core units, and spectral inversion at sample
# capture. RTL_DIR points the test at another copy of the RTL.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl_dir="${RTL_DIR:-$root/rtl}"
build="${BUILD_DIR:-$root/build/units/ports}"
stubs="$root/tests/units/infrastructure/stubs"
sram="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

# the design's files in their order, less the core units that the stubs replace
files=""
for path in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json"); do
  name=$(basename "$path")
  [ -e "$stubs/$name" ] && continue
  files="$files $rtl_dir/$name"
done

passed=0
failed=0

run() {
  name=$1
  shift
  if ! verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module "$name" \
      -Mdir "$build/$name" -o "$name" "$@" > "$build/$name.build.log" 2>&1; then
    tail -20 "$build/$name.build.log"
    failed=$((failed + 1))
    echo "$name: FAIL (build)"
    return
  fi
  "$build/$name/$name" > "$build/$name.log" 2>&1 || true
  if grep -q '^PASS' "$build/$name.log"; then
    passed=$((passed + 1))
    echo "$name: PASS"
  else
    failed=$((failed + 1))
    grep -m 5 -e ERROR -e FAIL "$build/$name.log" || true
    echo "$name: FAIL"
  fi
}

run tb_apb_reset $files "$stubs"/*.sv "$root/tests/units/infrastructure/sg13g2_slgcp_1.sv" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$here/tb_apb_reset.sv"
run tb_config_writes $files "$stubs"/*.sv "$root/tests/units/infrastructure/sg13g2_slgcp_1.sv" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$here/tb_config_writes.sv"
run tb_sample_capture "$rtl_dir/sample_capture.sv" "$rtl_dir/clock_gate.sv" \
  "$root/tests/units/infrastructure/sg13g2_slgcp_1.sv" "$here/tb_sample_capture.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
