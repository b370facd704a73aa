#!/bin/sh
# Pilot phase unit test: model against RTL, slot by slot, then a run that must fail.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/units/pilot_phase"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

python3 "$here/make_vectors.py" --output "$build/vectors" "$@"
python3 "$here/make_vectors.py" --output "$build/vectors_negative" --frequency=-2e-5 "$@"

# the kit's SRAM model is read in place
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL --top-module tb_pilot_phase -Mdir "$build/obj" -o tb_pilot_phase \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$root/rtl/maloja_pkg.sv" "$root/rtl/sram_1p_256x32.sv" "$root"/rtl/pilot_buffer.sv "$root"/rtl/pilot_phase*.sv \
  "$here/tb_pilot_phase.sv" > "$build/verilator.log" 2>&1 \
  || { tail -30 "$build/verilator.log"; exit 1; }

"$build/obj/tb_pilot_phase" +vectors="$build/vectors"

# the same frames with the carrier offset's sign turned, for negative phase steps
"$build/obj/tb_pilot_phase" +vectors="$build/vectors_negative"

# the divider alone, with idle cycles among its iterations
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module tb_pilot_phase_divider -Mdir "$build/divider_obj" \
  -o tb_pilot_phase_divider "$root/rtl/pilot_phase_divider.sv" "$here/tb_pilot_phase_divider.sv" > "$build/divider_verilator.log" 2>&1 \
  || { tail -30 "$build/divider_verilator.log"; exit 1; }
"$build/divider_obj/tb_pilot_phase_divider"

# one wrong expected value must be caught, in the middle of the run and on a tracked symbol
for where in middle tracked; do
  rm -rf "$build/vectors_wrong"
  cp -r "$build/vectors" "$build/vectors_wrong"
  python3 - "$build/vectors_wrong" "$where" <<'PYTHON'
import sys
folder, where = sys.argv[1], sys.argv[2]
lines = open(folder + "/expected.hex").read().split()
if where == "middle":
    valid = [index for index, line in enumerate(lines) if int(line, 16) >> 20 & 1]
    slot = valid[len(valid) // 2]
else:
    slot = int(open(folder + "/tracked_slot.txt").read())
lines[slot] = f"{int(lines[slot], 16) ^ 1:06x}"
open(folder + "/expected.hex", "w").write("\n".join(lines) + "\n")
PYTHON
  if "$build/obj/tb_pilot_phase" +vectors="$build/vectors_wrong" > "$build/wrong.log" 2>&1; then
    echo "FAIL: a wrong expected value went unnoticed ($where)"
    exit 1
  fi
  grep -m 1 "slot" "$build/wrong.log" | sed "s/^/wrong value caught ($where): /"
done

echo "5 passed, 0 failed"
