#!/bin/sh
# Power changes of release 2.0 against release 1.1: simulations and proofs, then broken variants that must fail.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/units/power_equivalence"
reference="$here/reference"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
rm -rf "$build/broken" "$build/formal"
mkdir -p "$build/broken" "$build/formal"

# Broken variants, one edit each of the current RTL. The formal tasks read the products
# variant of the estimator and the correlator variant from these paths.
variant() {
  sed "s/$3/$4/" "$root/rtl/$2.sv" > "$build/broken/$1.sv"
  if cmp -s "$root/rtl/$2.sv" "$build/broken/$1.sv"; then
    echo "FAIL: variant $1 not made, rtl/$2.sv no longer holds the line it edits"
    exit 1
  fi
}
variant frequency_estimator_products frequency_estimator \
  '\.enable      (readout || current_push),' '.enable      (readout || current_products),'
variant frequency_estimator_readout frequency_estimator \
  '\.enable      (readout || current_push),' '.enable      (readout),'
variant frame_sync_correlator frame_sync_correlator 'value_re = window_re\[9 + j\];' 'value_re = window_re[8 + j];'
variant sram_1p_256x32 sram_1p_256x32 '\.A_REN       (enable & ~write),' '.A_REN       (enable \& write),'
variant frame_sync frame_sync '? delay_i\[delay_pointer\] :' '? delay_i[(delay_pointer + 1) % DELAY] :'
# HELD on every header's SOF, which the comparison must see on a known one
variant frame_sync_held frame_sync 'assign held_sof = sof_field && held;' 'assign held_sof = sof_field;'

# simulator builds, six at a time
estimator_files="$root/rtl/maloja_pkg.sv $root/rtl/frequency_estimator_lag.sv $root/rtl/frequency_estimator_vectoring.sv
  $root/rtl/clock_gate.sv $root/tb/scan/clock_gate_cells.v $reference/frequency_estimator_release_1_1.sv
  $reference/frequency_estimator_lag_release_1_1.sv $here/tb_estimator.sv"
correlator_files="$root/tb/scan/clock_gate_cells.v $reference/frame_sync_correlator_release_1_1.sv $here/tb_correlator.sv"
frame_sync_files="$root/rtl/maloja_pkg.sv $root/rtl/frame_sync_correlator.sv $root/rtl/frame_sync_scrambler.sv
  $root/tb/scan/clock_gate_cells.v $reference/frame_sync_release_1_1.sv $here/tb_frame_sync.sv"
sram_files="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $reference/sram_1p_256x32_release_1_1.sv $here/tb_sram.sv"

compile() {
  name=$1
  top=$2
  shift 2
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL --top-module "$top" \
    -Mdir "$build/$name" -o tb "$@" > "$build/$name.log" 2>&1 \
    || { tail -20 "$build/$name.log"; return 1; }
}

# The oldest build is waited for before a seventh one starts.
built=1
pids=""
wait_turn() {
  set -- $pids
  if [ $# -ge 6 ]; then
    wait "$1" || built=0
    shift
    pids="$*"
  fi
}

wait_turn; compile estimator tb_estimator $estimator_files "$root/rtl/frequency_estimator.sv" & pids="$pids $!"
wait_turn; compile estimator_products tb_estimator $estimator_files "$build/broken/frequency_estimator_products.sv" & pids="$pids $!"
wait_turn; compile estimator_readout tb_estimator $estimator_files "$build/broken/frequency_estimator_readout.sv" & pids="$pids $!"
wait_turn; compile correlator tb_correlator $correlator_files "$root/rtl/frame_sync_correlator.sv" & pids="$pids $!"
wait_turn; compile correlator_broken tb_correlator $correlator_files "$build/broken/frame_sync_correlator.sv" & pids="$pids $!"
wait_turn; compile frame_sync tb_frame_sync $frame_sync_files "$root/rtl/frame_sync.sv" & pids="$pids $!"
wait_turn; compile frame_sync_broken tb_frame_sync $frame_sync_files "$build/broken/frame_sync.sv" & pids="$pids $!"
wait_turn; compile frame_sync_held_broken tb_frame_sync $frame_sync_files "$build/broken/frame_sync_held.sv" &
pids="$pids $!"
wait_turn; compile sram tb_sram $sram_files "$root/rtl/sram_1p_256x32.sv" & pids="$pids $!"
wait_turn; compile sram_broken tb_sram $sram_files "$build/broken/sram_1p_256x32.sv" & pids="$pids $!"
for pid in $pids; do
  wait "$pid" || built=0
done
if [ "$built" -eq 0 ]; then
  echo "FAIL: a simulator build failed"
  exit 1
fi

passed=0
failed=0

# The proofs read their files relative to their own folder. The correlator proof takes the
# longest, so it runs beside the simulations.
proof() {
  (cd "$here/formal" && sby -f -d "$build/formal/$1_$2" "$1.sby" "$2") > "$build/formal/$1_$2.log" 2>&1
}
proof correlator_window prove & correlator_proof=$!

# a run passes only when its last line is a PASS
simulate() {
  name=$1
  shift
  "$build/$name/tb" "$@" > "$build/$name.run.log" 2>&1 || true
  grep -e '^seed' -e '^LAGS' -e 'slots with' "$build/$name.run.log" | sed "s/^/$name: /"
  if grep -v '^- ' "$build/$name.run.log" | tail -1 | grep -q ' PASS$'; then
    passed=$((passed + 1))
    echo "$name $*: PASS"
  else
    failed=$((failed + 1))
    grep -m 3 MISMATCH "$build/$name.run.log" || true
    echo "$name $*: FAIL"
  fi
}

for seed in 1 2 3; do
  simulate estimator +seed=$seed
done
for seed in 1 2; do
  simulate correlator +seed=$seed
done
simulate sram +seed=1

# The marks of a held SOF are compared only in release 1.1's form, so the runs must meet one:
# seeds 1 and 2 meet none, seeds 14 and 24 one each.
held=0
for seed in 1 2 14 24; do
  simulate frame_sync +seed=$seed
  count=$(sed -n 's/.* \([0-9]*\) held SOFs.*/\1/p' "$build/frame_sync.run.log")
  held=$((held + ${count:-0}))
done
if [ "$held" -gt 0 ]; then
  passed=$((passed + 1))
  echo "held SOFs in the frame synchronizer runs: $held"
else
  failed=$((failed + 1))
  echo "FAIL: no held SOF in the frame synchronizer runs, so their marks went unchecked"
fi

# the lag gate opens and closes only at slot edges, and a closed slot leaves every lag as it was
for lags in 8 16; do
  if proof estimator_lag_gate lags_$lags; then
    passed=$((passed + 1))
    echo "lag gate proof, $lags lags: PASS"
  else
    failed=$((failed + 1))
    grep -m 3 -e 'failed assertion' -e ERROR "$build/formal/estimator_lag_gate_lags_$lags.log" || true
    echo "lag gate proof, $lags lags: FAIL"
  fi
done

if wait "$correlator_proof"; then
  passed=$((passed + 1))
  grep -m 1 'successful proof' "$build/formal/correlator_window_prove.log" | sed 's/.*summary: /correlator window: /'
  echo "correlator window proof: PASS"
else
  failed=$((failed + 1))
  grep -m 3 -e 'failed assertion' -e ERROR "$build/formal/correlator_window_prove.log" || true
  echo "correlator window proof: FAIL"
fi

# every broken variant must be caught with a mismatch
caught() {
  name=$1
  shift
  "$build/$name/tb" "$@" > "$build/$name.run.log" 2>&1 || true
  if grep -q MISMATCH "$build/$name.run.log" && ! grep -v '^- ' "$build/$name.run.log" | tail -1 | grep -q ' PASS$'; then
    passed=$((passed + 1))
    grep -m 1 MISMATCH "$build/$name.run.log" | sed "s/^/$name caught: /"
  else
    failed=$((failed + 1))
    echo "FAIL: $name went unnoticed"
  fi
}

caught estimator_products +seed=1 +cycles=100000
caught estimator_readout +seed=1 +cycles=100000
caught correlator_broken +seed=1 +cycles=100000
caught sram_broken +seed=1 +cycles=10000
caught frame_sync_broken +seed=1 +cycles=100000
caught frame_sync_held_broken +seed=1 +cycles=100000

# and the proofs must fail on the broken lag gate and window read
for check in estimator_lag_gate correlator_window; do
  proof $check broken || true
  if grep -q 'failed assertion' "$build/formal/${check}_broken.log"; then
    passed=$((passed + 1))
    grep -m 1 'failed assertion' "$build/formal/${check}_broken.log" | sed "s/.*summary: */$check broken variant caught: /"
  else
    failed=$((failed + 1))
    echo "FAIL: the broken variant of $check went unnoticed"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
