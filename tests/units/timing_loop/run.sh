#!/bin/sh
# Timing loop unit test: model against RTL, slot by slot, then a run that must fail.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/units/timing_loop"
mkdir -p "$build"

# coefficient ROM must match its generator
python3 "$root/model/timing_coefficients.py" "$build/timing_loop_coefficients.sv"
if ! cmp -s "$build/timing_loop_coefficients.sv" "$root/rtl/timing_loop_coefficients.sv"; then
  echo "FAIL: rtl/timing_loop_coefficients.sv differs from its generator"
  exit 1
fi

python3 "$here/make_vectors.py" --output "$build/vectors" "$@"

verilator --binary --timing -Wno-fatal --top-module tb_timing_loop -Mdir "$build/obj" -o tb_timing_loop \
  "$root"/rtl/timing_loop*.sv "$here/tb_timing_loop.sv" > "$build/verilator.log" 2>&1 \
  || { tail -20 "$build/verilator.log"; exit 1; }

"$build/obj/tb_timing_loop" +vectors="$build/vectors"

# full gains drive the loop word and the integrator into saturation
python3 "$here/make_vectors.py" --output "$build/vectors_saturated" --slots 2000 --kp-shift 0 --ki-shift 0 > /dev/null
"$build/obj/tb_timing_loop" +vectors="$build/vectors_saturated" | grep PASS

# one wrong expected value must be caught
rm -rf "$build/vectors_wrong"
cp -r "$build/vectors" "$build/vectors_wrong"
python3 - "$build/vectors_wrong/expected.hex" <<'PYTHON'
import sys
path = sys.argv[1]
lines = open(path).read().split()
middle = len(lines) // 2
lines[middle] = f"{int(lines[middle], 16) ^ 1 << 12:07x}"
open(path, "w").write("\n".join(lines) + "\n")
PYTHON
if "$build/obj/tb_timing_loop" +vectors="$build/vectors_wrong" > "$build/wrong.log" 2>&1; then
  echo "FAIL: a wrong expected value went unnoticed"
  exit 1
fi
grep -m 1 "slot" "$build/wrong.log" | sed 's/^/wrong value caught: /'

echo "3 passed, 0 failed"
