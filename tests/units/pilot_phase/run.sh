#!/bin/sh
# Pilot phase unit test: model against RTL, slot by slot, then runs that must fail.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/units/pilot_phase"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
rm -rf "$build/broken"
mkdir -p "$build/broken"

# broken variants of the phase step strobe, one edit each of rtl/pilot_phase_estimator.sv
variant() {
  sed "s/$2/$3/" "$root/rtl/pilot_phase_estimator.sv" > "$build/broken/$1.sv"
  if cmp -s "$root/rtl/pilot_phase_estimator.sv" "$build/broken/$1.sv"; then
    echo "FAIL: variant $1 not made, rtl/pilot_phase_estimator.sv no longer holds the line it edits"
    exit 1
  fi
}
strobe="step_strobe <= finish && pilots && !result_late && count != 11'h7FF;"
variant step_pilots "$strobe" "step_strobe <= finish \&\& !result_late \&\& count != 11'h7FF;"
variant step_late "$strobe" "step_strobe <= finish \&\& pilots \&\& count != 11'h7FF;"
variant step_count "$strobe" "step_strobe <= finish \&\& pilots \&\& !result_late;"
variant step_header_opening "step_header <= header;" "step_header <= previous_header;"

# The kit's SRAM model is read in place. A missing pin is an error, because an output left
# open is never compared.
compile() {
  name=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Werror-PINMISSING -DFUNCTIONAL \
    --top-module tb_pilot_phase -Mdir "$build/$name" -o tb_pilot_phase \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$root/rtl/maloja_pkg.sv" "$root/rtl/sram_1p_256x32.sv" "$root/rtl/pilot_buffer.sv" "$@" \
    "$here/tb_pilot_phase.sv" > "$build/$name.log" 2>&1 \
    || { tail -30 "$build/$name.log"; return 1; }
}

unit_files=""
for path in "$root"/rtl/pilot_phase*.sv; do
  [ "$path" = "$root/rtl/pilot_phase_estimator.sv" ] || unit_files="$unit_files $path"
done
compile obj $unit_files "$root/rtl/pilot_phase_estimator.sv" & pids="$!"
for name in step_pilots step_late step_count step_header_opening; do
  compile $name $unit_files "$build/broken/$name.sv" & pids="$pids $!"
done
{
  status=0
  python3 "$here/make_vectors.py" --output "$build/vectors" "$@" > "$build/vectors.log" || status=1
  python3 "$here/make_vectors.py" --output "$build/vectors_negative" --frequency=-2e-5 "$@" \
    > "$build/vectors_negative.log" || status=1
  exit $status
} & pids="$pids $!"
built=1
for pid in $pids; do
  wait "$pid" || built=0
done
cat "$build/vectors.log" "$build/vectors_negative.log"
if [ "$built" -eq 0 ]; then
  echo "FAIL: a vector set or simulator build failed"
  exit 1
fi

"$build/obj/tb_pilot_phase" +vectors="$build/vectors"

# the same frames with the carrier offset's sign turned, for negative phase steps
"$build/obj/tb_pilot_phase" +vectors="$build/vectors_negative"

# the divider alone, with idle cycles among its iterations
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module tb_pilot_phase_divider -Mdir "$build/divider_obj" \
  -o tb_pilot_phase_divider "$root/rtl/pilot_phase_divider.sv" "$here/tb_pilot_phase_divider.sv" > "$build/divider_verilator.log" 2>&1 \
  || { tail -30 "$build/divider_verilator.log"; exit 1; }
"$build/divider_obj/tb_pilot_phase_divider"

# one wrong expected value must be caught, in the middle of the run, on a tracked symbol, on
# the phase step of a strobe and on the header mark of a step
for where in middle tracked step header; do
  rm -rf "$build/vectors_wrong"
  cp -r "$build/vectors" "$build/vectors_wrong"
  python3 - "$build/vectors_wrong" "$where" <<'PYTHON'
import sys
folder, where = sys.argv[1], sys.argv[2]
lines = open(folder + "/expected.hex").read().split()
bit = 0
if where == "middle":
    valid = [index for index, line in enumerate(lines) if int(line, 16) >> 20 & 1]
    slot = valid[len(valid) // 2]
elif where == "tracked":
    slot = int(open(folder + "/tracked_slot.txt").read())
elif where == "step":
    slot = next(index for index, line in enumerate(lines) if int(line, 16) >> 49 & 1)
    bit = 23
else:
    slot = next(index for index, line in enumerate(lines) if int(line, 16) >> 50 & 1)
    bit = 50
lines[slot] = f"{int(lines[slot], 16) ^ 1 << bit:013x}"
open(folder + "/expected.hex", "w").write("\n".join(lines) + "\n")
PYTHON
  if "$build/obj/tb_pilot_phase" +vectors="$build/vectors_wrong" > "$build/wrong.log" 2>&1 \
    || ! grep -q '^slot ' "$build/wrong.log"; then
    echo "FAIL: a wrong expected value went unnoticed ($where)"
    exit 1
  fi
  grep -m 1 "slot" "$build/wrong.log" | sed "s/^/wrong value caught ($where): /"
done

# a strobe without pilots, after a missed SOF or after a saturated count must be caught, and so
# must a step marked by the field that opens its segment
for name in step_pilots step_late step_count step_header_opening; do
  if "$build/$name/tb_pilot_phase" +vectors="$build/vectors" > "$build/$name.run.log" 2>&1 \
    || ! grep -q '^slot ' "$build/$name.run.log"; then
    echo "FAIL: variant $name went unnoticed"
    exit 1
  fi
  grep -m 1 "slot" "$build/$name.run.log" | sed "s/^/variant $name caught: /"
done

echo "11 passed, 0 failed"
