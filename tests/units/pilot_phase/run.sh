#!/bin/sh
# Pilot phase unit test: model against RTL, slot by slot, then runs that must fail.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/units/pilot_phase"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
rm -rf "$build/broken"
mkdir -p "$build/broken"

# broken variants, one edit each of a pilot phase file, kept under the file's own name
variants=""
variant() {
  mkdir -p "$build/broken/$1"
  sed "s/$3/$4/" "$root/rtl/$2" > "$build/broken/$1/$2"
  if cmp -s "$root/rtl/$2" "$build/broken/$1/$2"; then
    echo "FAIL: variant $1 not made, rtl/$2 no longer holds the line it edits"
    exit 1
  fi
  variants="$variants $1"
}

# the phase step strobe and its header mark
estimator=pilot_phase_estimator.sv
strobe="step_strobe <= finish && !refused && pilots && !result_late && count != 11'h7FF;"
variant step_pilots $estimator "$strobe" "step_strobe <= finish \&\& !refused \&\& !result_late \&\& count != 11'h7FF;"
variant step_late $estimator "$strobe" "step_strobe <= finish \&\& !refused \&\& pilots \&\& count != 11'h7FF;"
variant step_count $estimator "$strobe" "step_strobe <= finish \&\& !refused \&\& pilots \&\& !result_late;"
variant step_refused $estimator "$strobe" "step_strobe <= finish \&\& pilots \&\& !result_late \&\& count != 11'h7FF;"
mark="step_header <= header && count < PILOT_SPACING_DATA;"
variant step_header_opening $estimator "$mark" "step_header <= previous_header \&\& count < PILOT_SPACING_DATA;"
variant step_header_spacing $estimator "$mark" "step_header <= header \&\& count <= PILOT_SPACING_DATA;"
variant step_header_short $estimator "$mark" "step_header <= header \&\& count < PILOT_SPACING_DATA - 11'd1;"
variant step_header_any_count $estimator "$mark" "step_header <= header;"

# the gain test of a held SOF at twice the last gain, and what a refused estimate leaves behind
refusal="refused <= held && {1'b0, gain} > {previous_gain, 1'b0};"
variant refusal_never $estimator "$refusal" "refused <= 1'b0;"
variant refusal_every_held $estimator "$refusal" "refused <= held;"
variant refusal_at_bound $estimator "$refusal" "refused <= held \&\& {1'b0, gain} >= {previous_gain, 1'b0};"
variant refusal_one_over $estimator "$refusal" "refused <= held \&\& {1'b0, gain} > {previous_gain, 1'b0} + 15'd1;"
variant refusal_one_and_half $estimator "$refusal" \
  "refused <= held \&\& {1'b0, gain} > {1'b0, previous_gain} + {2'b0, previous_gain[13:1]};"
variant held_own_gain $estimator "result_gain <= held ? previous_gain : gain;" "result_gain <= gain;"
variant refused_previous $estimator "if (!refused) begin" "if (1'b1) begin"
variant refused_result $estimator "assign result_valid = ready || (finish && !refused);" \
  "assign result_valid = ready || finish;"

# The phase step test of a held SOF: off, without one of its conditions, at the bound, on a raw
# change, one unit off in a tolerance or in a row's bound, a tolerance back at 30 degrees, and the
# last step never loaded or valid after a late or saturated segment.
check="if (held && (!previous_step_valid || result_late || count == 11'h7FF"
variant step_check_never $estimator "$check" "if (1'b0 \&\& (!previous_step_valid || result_late || count == 11'h7FF"
variant step_check_last_step $estimator "(!previous_step_valid || result_late" "(result_late"
variant step_check_late $estimator "previous_step_valid || result_late ||" "previous_step_valid ||"
variant step_check_saturated $estimator "result_late || count == 11'h7FF\$" "result_late"
variant step_check_at_tolerance $estimator "step_change_magnitude > step_limit" \
  "step_change_magnitude >= step_limit"
variant step_change_raw $estimator \
  "assign step_change_magnitude = step_change\[26\] ? 27'(-step_change) : 27'(step_change);" \
  "assign step_change_magnitude = 27'(step_change);"
variant step_tolerance_360 $estimator "step_tolerance = 27'd42908;" "step_tolerance = 27'd42907;"
variant step_tolerance_720 $estimator "step_tolerance = 27'd22339;" "step_tolerance = 27'd22340;"
variant step_tolerance_900 $estimator "step_tolerance = 27'd18020;" "step_tolerance = 27'd18019;"
variant step_tolerance_1080 $estimator "step_tolerance = 27'd15101;" "step_tolerance = 27'd15102;"
variant step_tolerance_1170 $estimator "step_tolerance = 27'd13969;" "step_tolerance = 27'd13968;"
variant step_tolerance_last $estimator "step_tolerance = 27'd11405;" "step_tolerance = 27'd11406;"
variant step_tolerance_1080_thirty $estimator "step_tolerance = 27'd15101;" "step_tolerance = 27'd5034;"
variant step_tolerance_last_thirty $estimator "step_tolerance = 27'd11405;" "step_tolerance = 27'd3802;"
variant step_row_360_below $estimator "(count <= 11'd360)" "(count <= 11'd359)"
variant step_row_360_above $estimator "(count <= 11'd360)" "(count <= 11'd361)"
variant step_row_720_below $estimator "(count <= 11'd720)" "(count <= 11'd719)"
variant step_row_720_above $estimator "(count <= 11'd720)" "(count <= 11'd721)"
variant step_row_900_below $estimator "(count <= 11'd900)" "(count <= 11'd899)"
variant step_row_1080_below $estimator "(count <= 11'd1080)" "(count <= 11'd1079)"
variant step_row_1080_above $estimator "(count <= 11'd1080)" "(count <= 11'd1081)"
variant step_row_1170_below $estimator "(count <= 11'd1170)" "(count <= 11'd1169)"
variant step_row_1170_above $estimator "(count <= 11'd1170)" "(count <= 11'd1171)"
variant last_step_frozen $estimator "previous_step <= result_phase_step;" "previous_step <= previous_step;"
valid="previous_step_valid <= pilots && !result_late && count != 11'h7FF;"
variant last_step_valid_late $estimator "$valid" "previous_step_valid <= pilots \&\& count != 11'h7FF;"
variant last_step_valid_saturated $estimator "$valid" "previous_step_valid <= pilots \&\& !result_late;"

# the 45-degree bound of a weak held SOF, whose gain lies above 1.5 times the last: never or always
# taken, halved twice, and the gain test at the bound, one over it or at 1.25 times
limit="assign step_limit = weak_sum ? step_tolerance >> 1 : step_tolerance;"
variant weak_never $estimator "$limit" "assign step_limit = step_tolerance;"
variant weak_always $estimator "$limit" "assign step_limit = step_tolerance >> 1;"
variant weak_quartered $estimator "$limit" "assign step_limit = weak_sum ? step_tolerance >> 2 : step_tolerance;"
weak_test="weak_sum <= {1'b0, gain} > {1'b0, previous_gain} + {2'b0, previous_gain\[13:1\]};"
variant weak_at_bound $estimator "$weak_test" \
  "weak_sum <= {1'b0, gain} >= {1'b0, previous_gain} + {2'b0, previous_gain[13:1]};"
variant weak_one_over $estimator "$weak_test" \
  "weak_sum <= {1'b0, gain} > {1'b0, previous_gain} + {2'b0, previous_gain[13:1]} + 15'd1;"
variant weak_one_and_quarter $estimator "$weak_test" \
  "weak_sum <= {1'b0, gain} > {1'b0, previous_gain} + {3'b0, previous_gain[13:2]};"

# the sums of a held field, and the segment that runs on over a refused one
field=pilot_phase_field.sv
variant held_unsummed $field "assign summed = known || cl_flags\[FLAG_HELD\];" "assign summed = known;"
variant rejected_ignored $field "end else if (rejected) begin" "end else if (1'b0) begin"
variant rejected_count $field "data_count <= rejoin_count;" "data_count <= field_count;"
variant rejected_in_time $field "^        segment_late <= 1'b1;\$" "        segment_late <= segment_late;"

# a held SOF read as missed although its estimate is at the head, and one never read as missed
variant held_read_missed pilot_phase_interpolator.sv "assign missed_sof = sof && word\[30\] && !head_valid;" \
  "assign missed_sof = sof \&\& word[30];"
variant held_word_known pilot_phase.sv "assign missed_sof = cl_flags\[FLAG_SOF\] && !cl_flags\[FLAG_KNOWN\];" \
  "assign missed_sof = cl_flags[FLAG_SOF] \&\& !cl_flags[FLAG_KNOWN] \&\& !cl_flags[FLAG_HELD];"

# The kit's SRAM model is read in place. A missing pin is an error, because an output left
# open is never compared.
compile() {
  name=$1
  shift
  verilator --binary -j 3 --timing --timescale 1ns/1ps -Wno-fatal -Werror-PINMISSING -DFUNCTIONAL \
    --top-module tb_pilot_phase -Mdir "$build/$name" -o tb_pilot_phase \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$root/rtl/maloja_pkg.sv" "$root/rtl/sram_1p_256x32.sv" "$root/rtl/pilot_buffer.sv" "$@" \
    "$here/tb_pilot_phase.sv" > "$build/$name.log" 2>&1 \
    || { tail -30 "$build/$name.log"; return 1; }
}

# A variant build starts from a copy of the unchanged one and keeps its runtime objects (make's
# -o), which take most of the time of a build.
compile_variant() {
  files=""
  for path in "$root"/rtl/pilot_phase*.sv; do
    if [ -f "$build/broken/$1/$(basename "$path")" ]; then
      path="$build/broken/$1/$(basename "$path")"
    fi
    files="$files $path"
  done
  rm -rf "$build/$1"
  cp -rp "$build/obj" "$build/$1"
  compile "$1" -MAKEFLAGS "-o verilated.o -o verilated_timing.o -o verilated_threads.o" $files
}

compile_divider() {
  verilator --binary -j 3 --timing --timescale 1ns/1ps -Wno-fatal --top-module tb_pilot_phase_divider \
    -Mdir "$build/divider_obj" -o tb_pilot_phase_divider "$root/rtl/pilot_phase_divider.sv" \
    "$here/tb_pilot_phase_divider.sv" > "$build/divider_verilator.log" 2>&1 \
    || { tail -30 "$build/divider_verilator.log"; return 1; }
}

# Simulator builds and runs of the variants go six at a time: the oldest job is waited for
# before a seventh starts.
failures=0
pids=""
wait_turn() {
  set -- $pids
  if [ $# -ge 6 ]; then
    wait "$1" || failures=$((failures + 1))
    shift
    pids="$*"
  fi
}
wait_all() {
  for pid in $pids; do
    wait "$pid" || failures=$((failures + 1))
  done
  pids=""
}

# the two vector sets beside the builds
{
  status=0
  python3 "$here/make_vectors.py" --output "$build/vectors" "$@" > "$build/vectors.log" 2>&1 & positive=$!
  python3 "$here/make_vectors.py" --output "$build/vectors_negative" --frequency=-2e-5 "$@" \
    > "$build/vectors_negative.log" 2>&1 || status=1
  wait $positive || status=1
  exit $status
} & models=$!
compile_divider & pids="$!"
compile obj "$root"/rtl/pilot_phase*.sv || failures=$((failures + 1))
for name in $variants; do
  [ "$failures" -eq 0 ] || break
  wait_turn
  compile_variant "$name" & pids="$pids $!"
done
wait_all
wait $models || failures=$((failures + 1))
cat "$build/vectors.log" "$build/vectors_negative.log"
if [ "$failures" -ne 0 ]; then
  echo "FAIL: a vector set or simulator build failed"
  exit 1
fi

# Every slot's outputs, with header segments next to the pilot spacing, and held SOFs taken and
# refused at twice the last field's gain, at the quarter-turn step tolerance of every row, at the
# 45-degree bound below two thirds of the last field's amplitude and on both sides of that
# amplitude, and refused for a last step that is not valid or for a late or saturated segment of
# their own.
"$build/obj/tb_pilot_phase" +vectors="$build/vectors"

# the same frames with the carrier offset's sign turned, for negative phase steps
"$build/obj/tb_pilot_phase" +vectors="$build/vectors_negative"

# the divider alone, with idle cycles among its iterations
"$build/divider_obj/tb_pilot_phase_divider"
passed=3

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
  passed=$((passed + 1))
done

# Every variant must be caught: a strobe without pilots, after a missed SOF, after a saturated
# count or after a refused SOF, a header mark taken from the opening field or at the wrong count,
# a held SOF's gain test off, one off or at 1.5 times the gain, its phase step test off, partial,
# one off or at 30 degrees, the last step stale or valid when it should not be, the 45-degree
# bound never or always applied, halved twice or applied at the wrong gain, a held SOF's own gain
# or a refused one's results kept, a held field not summed, the segment after a refused SOF not
# rejoined or not late, and a held SOF read the wrong way.
for name in $variants; do
  wait_turn
  "$build/$name/tb_pilot_phase" +vectors="$build/vectors" > "$build/$name.run.log" 2>&1 & pids="$pids $!"
done
wait_all
for name in $variants; do
  if grep -q '^PASS' "$build/$name.run.log" || ! grep -q '^slot ' "$build/$name.run.log"; then
    echo "FAIL: variant $name went unnoticed"
    exit 1
  fi
  grep -m 1 "slot" "$build/$name.run.log" | sed "s/^/variant $name caught: /"
  passed=$((passed + 1))
done

echo "$passed passed, 0 failed"
