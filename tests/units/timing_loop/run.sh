#!/bin/sh
# Timing loop unit test: model against RTL, slot by slot, then runs that must fail.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/units/timing_loop"
rm -rf "$build/broken"
mkdir -p "$build/broken"

# coefficient ROM must match its generator
python3 "$root/model/timing_coefficients.py" "$build/timing_loop_coefficients.sv"
if ! cmp -s "$build/timing_loop_coefficients.sv" "$root/rtl/timing_loop_coefficients.sv"; then
  echo "FAIL: rtl/timing_loop_coefficients.sv differs from its generator"
  exit 1
fi

# broken variants with a path at its gain of release 4.3, one edit each of rtl/timing_loop_filter.sv
variant() {
  sed "s/$2/$3/" "$root/rtl/timing_loop_filter.sv" > "$build/broken/$1.sv"
  if cmp -s "$root/rtl/timing_loop_filter.sv" "$build/broken/$1.sv"; then
    echo "FAIL: variant $1 not made, rtl/timing_loop_filter.sv no longer holds the line it edits"
    exit 1
  fi
}
variant proportional_gain "error_proportional = {error, 2'b0};" "error_proportional = {error, 4'b0};"
variant integral_gain "error_integral = {error, 9'b0};" "error_integral = {error, 12'b0};"

compile() {
  name=$1
  shift
  verilator --binary --timing -Wno-fatal -Werror-PINMISSING --top-module tb_timing_loop -Mdir "$build/$name" \
    -o tb_timing_loop "$@" "$here/tb_timing_loop.sv" > "$build/$name.log" 2>&1 \
    || { tail -20 "$build/$name.log"; return 1; }
}

loop_files=""
for path in "$root"/rtl/timing_loop*.sv; do
  [ "$path" = "$root/rtl/timing_loop_filter.sv" ] || loop_files="$loop_files $path"
done
compile obj $loop_files "$root/rtl/timing_loop_filter.sv" & pids="$!"
for name in proportional_gain integral_gain; do
  compile $name $loop_files "$build/broken/$name.sv" & pids="$pids $!"
done
for pid in $pids; do
  wait "$pid" || { echo "FAIL: a simulator build failed"; exit 1; }
done

# reset shifts, 4 and 10
python3 "$here/make_vectors.py" --output "$build/vectors" "$@"
"$build/obj/tb_timing_loop" +vectors="$build/vectors"

# Full gains drive the loop word and the integrator to both of their bounds. The nominal
# radius of 64 reaches none of them, so the input is overdriven at 160.
python3 "$here/make_vectors.py" --output "$build/vectors_saturated" --slots 2000 --kp-shift 0 --ki-shift 0 \
  --radius 160 --saturate > "$build/vectors_saturated.log"
grep '^slots at a bound' "$build/vectors_saturated.log"
"$build/obj/tb_timing_loop" +vectors="$build/vectors_saturated" | grep PASS

# the largest shifts, where the proportional path keeps only the sign of most errors
python3 "$here/make_vectors.py" --output "$build/vectors_slowest" --slots 2000 --kp-shift 15 --ki-shift 15 \
  > /dev/null
"$build/obj/tb_timing_loop" +vectors="$build/vectors_slowest" | grep PASS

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

# either path at its former gain must be caught at the reset shifts
for name in proportional_gain integral_gain; do
  if "$build/$name/tb_timing_loop" +vectors="$build/vectors" > "$build/$name.run.log" 2>&1; then
    echo "FAIL: variant $name went unnoticed"
    exit 1
  fi
  grep -m 1 "slot" "$build/$name.run.log" | sed "s/^/variant $name caught: /"
done

echo "6 passed, 0 failed"
