#!/bin/sh
# Carrier unit test: carrier loop and frequency estimator against the models, then a run that must fail.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/units/carrier"
mkdir -p "$build"

verilator --binary --timing -Wno-fatal --top-module tb_carrier -Mdir "$build/obj" -o tb_carrier \
  "$root/rtl/maloja_pkg.sv" "$root"/rtl/carrier_loop*.sv "$root"/rtl/frequency_estimator*.sv \
  "$root/rtl/clock_gate.sv" "$root/tb/scan/clock_gate_cells.v" "$here/tb_carrier.sv" > "$build/verilator.log" 2>&1 \
  || { tail -20 "$build/verilator.log"; exit 1; }

# pull-in from 1e-3 cycle per symbol over 16 frames and ten corrections, each entering at a
# sixteenth; the unlocked frame 4 discards a window in progress
python3 "$here/make_vectors.py" --output "$build/pull_in" --frames 16 --tolerance 0.15
"$build/obj/tb_carrier" +vectors="$build/pull_in"

# reset gains, single-field windows that wait for an SOF, a negative offset and a bridged SOF
python3 "$here/make_vectors.py" --output "$build/reset_gains" --frames 4 --offset=-6e-4 \
  --kp-shift 3 --ki-shift 8 --fields 0 --unlocked 0 --missed 2 --seed 2 > "$build/reset_gains.log"
"$build/obj/tb_carrier" +vectors="$build/reset_gains"

# overdriven input, large offset and full gains: every saturation on its path
python3 "$here/make_vectors.py" --output "$build/saturated" --frames 3 --offset 0.05 --snr 3 \
  --radius 1500 --kp-shift 0 --ki-shift 0 --fields 1 --unlocked --seed 3 > "$build/saturated.log"
"$build/obj/tb_carrier" +vectors="$build/saturated"

# The proportional shift kp + 4 needs the shifter's fifth bit from kp 12 on. A large offset
# keeps the proportional term at a few units of the word even at kp 15, so that a shift one
# off shows as well.
python3 "$here/make_vectors.py" --output "$build/slow_gains" --frames 4 --offset 6e-3 --snr 12 \
  --kp-shift 12 --ki-shift 10 --unlocked 0 --seed 4 > "$build/slow_gains.log"
"$build/obj/tb_carrier" +vectors="$build/slow_gains"
python3 "$here/make_vectors.py" --output "$build/slowest_gains" --frames 3 --offset=-2e-2 --snr 12 \
  --kp-shift 15 --ki-shift 15 --unlocked 0 --missed 1 --seed 5 > "$build/slowest_gains.log"
"$build/obj/tb_carrier" +vectors="$build/slowest_gains"

# one wrong expected value must be caught
rm -rf "$build/wrong"
cp -r "$build/pull_in" "$build/wrong"
python3 - "$build/wrong/expected.hex" <<'PYTHON'
import sys
path = sys.argv[1]
lines = open(path).read().split()
middle = len(lines) // 2
lines[middle] = f"{int(lines[middle], 16) ^ 1 << 17:020x}"
open(path, "w").write("\n".join(lines) + "\n")
PYTHON
if "$build/obj/tb_carrier" +vectors="$build/wrong" > "$build/wrong.log" 2>&1; then
  echo "FAIL: a wrong expected value went unnoticed"
  exit 1
fi
grep -m 1 "slot" "$build/wrong.log" | sed 's/^/wrong value caught: /'

echo "6 passed, 0 failed"
