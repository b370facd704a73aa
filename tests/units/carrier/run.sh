#!/bin/sh
# Carrier unit test: carrier loop and frequency estimator against the models, then runs that must fail.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/units/carrier"
rm -rf "$build/broken"
mkdir -p "$build/broken"

# Broken variants of the pilot frequency term, its transfer and corrections, one edit each of
# rtl/carrier_loop_filter.sv. An optional fourth argument limits the edit to a range of lines,
# for a line that the file holds more than once.
variants=""
variant() {
  variants="$variants $1"
  sed "${4:-}s/$2/$3/" "$root/rtl/carrier_loop_filter.sv" > "$build/broken/$1.sv"
  if cmp -s "$root/rtl/carrier_loop_filter.sv" "$build/broken/$1.sv"; then
    echo "FAIL: variant $1 not made, rtl/carrier_loop_filter.sv no longer holds the line it edits"
    exit 1
  fi
}
variant pilot_limit "PILOT_LIMIT = 31'sd1048576;" "PILOT_LIMIT = 31'sd524288;"
variant pilot_unlocked '^      end else begin$' '      end begin'
variant pilot_hold "pilot_frequency <= '0;" 'pilot_frequency <= pilot_frequency;' '/!locked || !pilots_on/,/armed/'
variant pilot_bridged 'else if (step_strobe && !bridged_now$' 'else if (step_strobe'
variant pilot_pilots_off '!locked || !pilots_on' '!locked'
variant transfer_limit "16'sd2800" "16'sd5600"
variant transfer_never 'assign transfer = fe_strobe &&' "assign transfer = 1'b0 \&\&"

# Arming and the alias clear: steps taken while unarmed, a header step that does not arm, the
# limit doubled or one off, an alias clear that keeps the term, keeps the arming or acts on any
# step, an arming kept over an unlock or pilots off, and an alias clear in a bridged frame. A
# header step now arms only near the last step, so the first variant drops that test along with
# the arming, and the last one is new with the rule that a bridged frame ignores header steps
# beyond the limit as well.
variant pilot_unarmed ' *&& (armed || (step_header && step_distance <= ARMING_LIMIT))) begin' \
  ') begin'
variant header_not_arming "armed <= 1'b1;" 'armed <= armed;' \
  '/step_distance <= ARMING_LIMIT/,/armed <= 1/'
variant alias_limit "26'sd22733" "26'sd45466"
variant alias_bound 'aliased = step >= ALIAS_LIMIT || step <= -ALIAS_LIMIT' \
  'aliased = step > ALIAS_LIMIT || step < -ALIAS_LIMIT'
variant alias_keep "^          pilot_frequency <= '0;$" '          pilot_frequency <= pilot_frequency;' \
  '/if (consistent) begin/,/armed <= consistent/'
variant alias_armed 'armed <= consistent;' 'armed <= armed;'
variant alias_any_step 'step_strobe && step_header && aliased' 'step_strobe \&\& aliased'
variant armed_hold "^        armed <= 1'b0;$" '        armed <= armed;'
variant alias_bridged 'aliased && !bridged_now) begin' 'aliased) begin'

# Arming by a header step within 5683 of the last step: no such test, a limit one off, or the
# quarter period that the other agreements use
variant header_agreement_ignored '(armed || (step_header && step_distance <= ARMING_LIMIT))' \
  '(armed || step_header)'
variant header_agreement_limit 'step_distance <= ARMING_LIMIT' 'step_distance < ARMING_LIMIT'
variant arming_limit_value "ARMING_LIMIT = 27'sd5683" "ARMING_LIMIT = 27'sd11366"

# Lock step: never kept, kept beyond the limit, kept over an SOF while unlocked, never used, used
# in place of another strobe, and kept once locked
variant lock_step_never "lock_step_valid <= 1'b1;" "lock_step_valid <= 1'b0;"
variant lock_step_beyond ' *&& lock_step_inside) begin' ') begin'
variant lock_step_over_sof "lock_step_valid <= 1'b0;" 'lock_step_valid <= lock_step_valid;' \
  '/if (sof) begin/,/lock_step_valid/'
variant lock_step_unused 'assign step_strobe = pp_step_strobe || lock_step_valid;' \
  'assign step_strobe = pp_step_strobe;'
variant lock_step_over_strobe 'assign use_lock_step = !pp_step_strobe && lock_step_valid;' \
  'assign use_lock_step = lock_step_valid;'
variant lock_step_locked "^        lock_step_valid <= 1'b0;$" '        lock_step_valid <= lock_step_valid;'

# Corrections by a header step one alias period from the last step: none at all, one repeated in
# every slot, a window edge one off, a one-sided distance, the step shifted by 5, the term left
# out, the last step taken from header steps as well or only while locked with pilots, a
# correction that does not arm, one lost to a transfer in its slot, and an integrator that wraps
# at either bound or sums in 33 bits. The window's limits now serve the votes as well, so its
# edges are moved in the distance test rather than in the constants.
variant correction_never "step_pending <= 1'b1;" "step_pending <= 1'b0;" \
  '/if (consistent) begin/,/step_pending/'
variant correction_repeated "step_pending <= 1'b0;" 'step_pending <= step_pending;' \
  "/slot_phase == 2'd2) begin/,/transfer/"
variant window_low 'step_distance >= ALIAS_LOW' 'step_distance > ALIAS_LOW'
variant window_high 'step_distance <= ALIAS_HIGH' 'step_distance < ALIAS_HIGH'
variant window_one_sided 'step_difference\[26\] ? -step_difference : step_difference' 'step_difference'
variant correction_shift "(33'(step) <<< 6)" "(33'(step) <<< 5)" '/if (consistent) begin/,/step_correction/'
variant correction_no_term "33'(pilot_frequency) + (33'(step) <<< 6)" "(33'(step) <<< 6)" \
  '/if (consistent) begin/,/step_correction/'
variant last_step_header 'if (pp_step_strobe && !pp_step_header) begin' 'if (pp_step_strobe) begin' \
  "/slot_phase == 2'd1) begin/,/last_step <= pp_step/"
variant last_step_locked 'if (pp_step_strobe && !pp_step_header) begin' \
  'if (pp_step_strobe \&\& !pp_step_header \&\& locked \&\& pilots_on) begin' \
  "/slot_phase == 2'd1) begin/,/last_step <= pp_step/"
variant correction_disarms 'armed <= consistent;' "armed <= 1'b0;"
variant correction_lost_on_transfer '(step_pending ? ' '(step_pending \&\& !transfer ? '
variant correction_wrap_high "transfer_sum > 35'sd2147483647" "1'b0"
variant correction_wrap_low "transfer_sum < -35'sd2147483648" "1'b0"
variant correction_narrow 'logic signed \[34:0\] transfer_sum;' 'logic signed [32:0] transfer_sum;'

# Moves by a header step inside the limit one alias period from the last step: none at all, each
# edge of the window one off either way, the term left out, a move that does not arm, one in a
# bridged frame, the step shifted by 5, and one before a step since lock. The correction by a
# header step beyond the limit holds the same lines, so the edits of both are limited to their
# own branch.
variant edge_never 'assign edge_alias = ' "assign edge_alias = 1'b0 \&\& "
variant edge_low_inside 'step_distance >= EDGE_LOW' 'step_distance > EDGE_LOW'
variant edge_low_outside 'step_distance >= EDGE_LOW' "step_distance >= EDGE_LOW - 27'sd1"
variant edge_high_inside 'step_distance <= EDGE_HIGH' 'step_distance < EDGE_HIGH'
variant edge_high_outside 'step_distance <= EDGE_HIGH' "step_distance <= EDGE_HIGH + 27'sd1"
variant edge_no_term "33'(pilot_frequency) + (33'(step) <<< 6)" "(33'(step) <<< 6)" \
  '/edge_alias && stepped) begin/,/step_correction/'
variant edge_not_arming "armed <= 1'b1;" 'armed <= armed;' '/edge_alias && stepped) begin/,/armed <= 1/'
variant edge_bridged '!bridged_now && edge_alias' 'edge_alias'
variant edge_shift "(33'(step) <<< 6)" "(33'(step) <<< 5)" '/edge_alias && stepped) begin/,/step_correction/'
variant edge_unstepped 'edge_alias && stepped) begin' 'edge_alias) begin'

# Agreement with the last fine estimate: none asked for, an estimate flag never set or never
# cleared, the limit one off, and the estimate taken once rather than four times. The limit is
# shared with the arming tests, so it is moved in the agreement's own compare.
variant agreement_ignored ' *&& (!estimated || agrees);' ';'
variant estimated_never_set "estimated <= 1'b1;" "estimated <= 1'b0;"
variant estimated_never_cleared "estimated <= 1'b0;" 'estimated <= estimated;' '/!locked || !pilots_on/,/estimated/'
variant agreement_limit 'estimate_distance <= AGREEMENT_LIMIT' 'estimate_distance < AGREEMENT_LIMIT'
variant agreement_unscaled "(27'(correction) <<< 2)" "(27'(correction) <<< 0)"

# Transfer bounds one step off. The low bound on an estimate with bit 0 held at 0 differs only at
# -2799. Its concatenation is unsigned, so it is wrapped in $signed to keep the compare signed.
variant transfer_low_equal 'fe_correction > -TRANSFER_LIMIT' 'fe_correction >= -TRANSFER_LIMIT'
variant transfer_high_equal 'fe_correction < TRANSFER_LIMIT' 'fe_correction <= TRANSFER_LIMIT'
variant transfer_low_bit 'fe_correction > -TRANSFER_LIMIT' "\$signed({fe_correction[15:1], 1'b0}) > -TRANSFER_LIMIT"

# Integrator updates while armed: not held, or held only while unarmed
variant integral_ungated "(armed ? 35'sd0 : 35'(shifted))" "35'(shifted)"
variant integral_gate_inverted "(armed ? 35'sd0" "(!armed ? 35'sd0"

# Arming by a fine estimate: never, the agreement one narrower on both sides, the last step's
# limit one off or not asked for, and the estimate taken with no step since lock, with the flag
# kept over a clear or set by header steps as well
variant fine_arming_never 'if (fine_agrees && step_inside) begin' "if (1'b0) begin"
variant fine_agreement_limit 'fine_error <= AGREEMENT_LIMIT && fine_error >= -AGREEMENT_LIMIT' \
  'fine_error < AGREEMENT_LIMIT \&\& fine_error > -AGREEMENT_LIMIT'
variant inside_limit "26'sd17050" "26'sd17051"
variant inside_ignored 'if (fine_agrees && step_inside) begin' 'if (fine_agrees) begin'
variant fine_unstepped 'if (fe_strobe && stepped) begin' 'if (fe_strobe) begin'
variant stepped_hold "^        stepped <= 1'b0;$" '        stepped <= stepped;'
variant stepped_by_header 'if (pp_step_strobe && !pp_step_header) begin' 'if (pp_step_strobe) begin' \
  '/bridged <= bridged_now;/,/stepped <= 1/'

# Alias votes: each edge of both windows one off either way, no test that a vote lies within
# 11366 of the one before or that limit one off, votes while armed, two votes enough, votes kept
# over a clear or after a move, the period added with the wrong sign, and a move that does not
# arm. Two edits would leave the design unchanged and are not made: a move without the term,
# because the term is always zero while unarmed, and no direction test, because votes of opposite
# directions lie at least 68200 apart.
variant vote_up_low_inside 'fine_error >= ALIAS_LOW' 'fine_error > ALIAS_LOW'
variant vote_up_low_outside 'fine_error >= ALIAS_LOW' "fine_error >= ALIAS_LOW - 27'sd1"
variant vote_up_high_inside 'fine_error <= ALIAS_HIGH' 'fine_error < ALIAS_HIGH'
variant vote_up_high_outside 'fine_error <= ALIAS_HIGH' "fine_error <= ALIAS_HIGH + 27'sd1"
variant vote_down_low_inside 'fine_error <= -ALIAS_LOW' 'fine_error < -ALIAS_LOW'
variant vote_down_low_outside 'fine_error <= -ALIAS_LOW' "fine_error <= -ALIAS_LOW + 27'sd1"
variant vote_down_high_inside 'fine_error >= -ALIAS_HIGH' 'fine_error > -ALIAS_HIGH'
variant vote_down_high_outside 'fine_error >= -ALIAS_HIGH' "fine_error >= -ALIAS_HIGH - 27'sd1"
variant vote_far ' && vote_close) ? votes' ') ? votes'
variant vote_close_limit 'vote_change <= 28.(AGREEMENT_LIMIT) && vote_change >= -28.(AGREEMENT_LIMIT)' \
  "vote_change < 28'(AGREEMENT_LIMIT) \&\& vote_change > -28'(AGREEMENT_LIMIT)"
variant votes_while_armed '!armed && fine_error' 'fine_error'
variant votes_two "ALIAS_VOTES = 2'd3" "ALIAS_VOTES = 2'd2"
variant votes_over_clear "^        votes <= '0;$" '        votes <= votes;'
variant votes_after_move "votes <= alias_move ? 2'd0 : votes_next;" 'votes <= votes_next;'
variant residual_sign '(vote_sign ? -ALIAS_PERIOD : ALIAS_PERIOD)' \
  '(vote_sign ? ALIAS_PERIOD : -ALIAS_PERIOD)'
variant move_not_arming "armed <= 1'b1;" 'armed <= armed;' '/if (alias_move) begin/,/armed <= 1/'

# A missing pin is an error, because an input left open reads as 0 and the run still passes.
compile() {
  name=$1
  shift
  verilator --binary --timing -Wno-fatal -Werror-PINMISSING --top-module tb_carrier -Mdir "$build/$name" -o tb_carrier \
    "$root/rtl/maloja_pkg.sv" "$@" "$root"/rtl/frequency_estimator*.sv "$root/rtl/clock_gate.sv" \
    "$root/tb/scan/clock_gate_cells.v" "$here/tb_carrier.sv" > "$build/$name.log" 2>&1 \
    || { tail -20 "$build/$name.log"; return 1; }
}

# simulator builds, six at a time
loop_files="$root/rtl/carrier_loop.sv $root/rtl/carrier_loop_cordic.sv $root/rtl/carrier_loop_derotator.sv
  $root/rtl/carrier_loop_detector.sv"
pids=""
running=0
for name in obj $variants; do
  filter="$build/broken/$name.sv"
  [ "$name" = obj ] && filter="$root/rtl/carrier_loop_filter.sv"
  compile $name $loop_files "$filter" & pids="$pids $!"
  running=$((running + 1))
  if [ "$running" -eq 6 ]; then
    for pid in $pids; do
      wait "$pid" || { echo "FAIL: a simulator build failed"; exit 1; }
    done
    pids=""
    running=0
  fi
done
for pid in $pids; do
  wait "$pid" || { echo "FAIL: a simulator build failed"; exit 1; }
done

# pull-in from 1e-3 cycle per symbol over 16 frames and ten corrections, each entering at a
# sixteenth; the unlocked frame 4 discards a window in progress
python3 "$here/make_vectors.py" --output "$build/pull_in" --frames 16 --tolerance 0.15
"$build/obj/tb_carrier" +vectors="$build/pull_in"

# reset gains, single-field windows that wait for an SOF, a negative offset and a bridged SOF
# flagged HELD, the top flag bit
python3 "$here/make_vectors.py" --output "$build/reset_gains" --frames 4 --offset=-6e-4 \
  --kp-shift 3 --ki-shift 8 --fields 0 --unlocked 0 --missed 2 --held 2 --seed 2 > "$build/reset_gains.log"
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

# Pilot phase steps walk the pilot frequency term between its bounds of 2^20 either way in the
# locked stretches, with full-scale steps among them, and keep coming while unlocked, where the term
# must hold at 0. Steps in the segment after each header are header steps, which arm the term if
# they lie within 5683 of the last other step (about half are drawn there) or, beyond the alias limit, clear it,
# and the steps after a relock wait for one. While the term is armed, the integrator skips the
# detector's updates. Header steps while unlocked or without pilots are kept as lock steps, which
# the strobes at the relock drop. Bursts of strobes in every slot around each change of LOCKED or
# PILOTS_ON meet its edges, and a burst after the missed SOF of frame 2 must be ignored. The small
# offset and two-field windows give fine estimates on both sides of the transfer limit. Header steps
# one alias period from the last other step, at the edges of the window and just outside, correct
# the integrator, some in the slot of a transfer, and those of the last header drive it into a
# bound. Once a fine estimate has come since lock, they agree with it or lie at the agreement limit
# or one beyond, and the last other step before a header is set so that the window allows this.
# Frames after an unlock, the last one among them, correct before their first estimate, most of them
# after a disagreeing one was cleared. A few header steps inside the limit lie one alias period from
# the last other step, at 39783 or 51149 from it or one beyond, or nearer the period, and move into
# the integrator with the term or not, and never before a step since lock. Other header steps
# inside the limit keep out of that range.
# The fine estimates seldom lie near the last step, so their arming and votes are left to the
# directed run.
python3 "$here/make_vectors.py" --output "$build/pilot_steps" --frames 24 --unlocked 0 4 10 16 22 --missed 2 \
  --pilotless 7 13 19 --offset 2e-4 --fields 2 --pilot-steps 32768 --seed 109 > "$build/pilot_steps.log" \
  || { tail -3 "$build/pilot_steps.log"; exit 1; }
grep '^pilot' "$build/pilot_steps.log"
"$build/obj/tb_carrier" +vectors="$build/pilot_steps"

# Directed header and other steps around the alias limit of 22733 arm, clear and disarm the term,
# with pilots off, unlocked and in a bridged frame, and header steps 11366 and 11367 from the last
# other step either way arm the term or not. Then fine estimates are driven on both sides of each
# transfer bound, each after a nonzero pilot term is set up. The term moves into the integrator only
# below 2800 either way, which the word shows once PILOTS_ON clears the term. Then header steps at
# and just outside both edges of the window (34100 and 56832) correct the integrator or only clear
# the term, after a last step taken with pilots, without, unlocked or in a bridged frame, with fine
# estimates in their slot, and into both bounds of the integrator. Header steps inside the window
# then meet a fine estimate whose four times lies 11366 or 11367 from them either way, and a
# disagreeing one cleared by an unlock or pilots off. Header steps inside the limit at 39783 and
# 51149 from the last step and one beyond, of both signs and armed before or not, move into the
# integrator with the term and arm it, or not, and are ignored in a bridged frame. Before a step
# since lock none moves: one kept while unlocked and taken in the first locked slot, one sent after
# a relock whose last step came unlocked or with pilots off, and one after an unlock or pilots off
# that followed a step. Only an armed term takes it, as a quarter step. The same header step after
# a step since lock moves. One kept with pilots off only arms the term in the first locked slot,
# because another step has come since. Pilot fields of turning symbols then show that
# the integrator takes the detector's update only while the term is unarmed. Header steps sent while
# unlocked or with pilots off are kept as lock steps inside the limit (22732) and not at it, and
# dropped by an SOF before the relock or by a strobe in the first locked slot, where they are taken
# otherwise. Fine estimates whose four times lies 11366 or 11367 from the last step either way, and
# last steps of 11366 and 11367 either way, arm the term or not, and an estimate with no step since
# lock leaves it unarmed. Last, three fine estimates 45464 from the last step or at each edge of
# both vote windows (34100 and 56832) or one beyond move the residual into the integrator and arm
# the term, or do not. Two votes, votes of both directions or broken by an estimate outside the
# window, by a clear or by an armed term move nothing, and after a move and a disarming header step
# three more votes move again.
python3 "$here/make_transfer_vectors.py" --output "$build/transfer" > "$build/transfer.log" \
  || { cat "$build/transfer.log"; exit 1; }
cat "$build/transfer.log"
"$build/obj/tb_carrier" +vectors="$build/transfer" +direct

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
if "$build/obj/tb_carrier" +vectors="$build/wrong" > "$build/wrong.log" 2>&1 \
  || ! grep -q '^slot ' "$build/wrong.log"; then
  echo "FAIL: a wrong expected value went unnoticed"
  exit 1
fi
grep -m 1 '^slot ' "$build/wrong.log" | sed 's/^/wrong value caught: /'

# A variant is caught when its run stops on a mismatch with the model. The seven runs and the
# wrong value above count as eight checks.
checks=8
caught() {
  name=$1
  run=$2
  shift 2
  if "$build/$name/tb_carrier" +vectors="$build/$run" "$@" > "$build/$name.$run.log" 2>&1 \
    || ! grep -q '^slot ' "$build/$name.$run.log"; then
    echo "FAIL: variant $name went unnoticed on the $run run"
    exit 1
  fi
  grep -m 1 '^slot ' "$build/$name.$run.log" | sed "s/^/variant $name caught on the $run run: /"
  checks=$((checks + 1))
}

# A pilot term bounded at 2^19, taking strobes while unlocked, held over an unlock, taking strobes
# in a bridged frame or kept with pilots off must be caught by the pilot steps, and so must a
# transfer at the wrong limit or none at all. So must steps taken while unarmed, a header step
# that does not arm, an alias limit doubled or one off, an alias clear that keeps the term or acts
# on any step, and an arming kept over an unlock or pilots off, every broken correction but
# three and every broken agreement. The random steps never give a step other than a header step
# right after an alias clear that only clears, or a correction one period from a step taken while
# unlocked or without pilots. Their corrections drive the integrator into one bound only, and
# never beyond the range of a 33-bit sum. A header step that arms far from the last step, a lock
# step used in place of a strobe or kept once locked, and an integrator that takes the detector's
# update while armed or only then are caught here as well. So is every broken move by a header step
# inside the limit but the one in a bridged frame, where the random steps never give such a step,
# and a move before a step since lock among them.
for name in pilot_limit pilot_unlocked pilot_hold pilot_bridged pilot_pilots_off transfer_limit transfer_never \
  pilot_unarmed header_not_arming alias_limit alias_bound alias_keep alias_any_step armed_hold \
  correction_never correction_repeated window_low window_high window_one_sided correction_shift \
  correction_no_term last_step_header correction_disarms correction_lost_on_transfer correction_wrap_high \
  agreement_ignored estimated_never_set estimated_never_cleared agreement_limit agreement_unscaled \
  header_agreement_ignored lock_step_over_strobe lock_step_locked integral_ungated integral_gate_inverted \
  edge_never edge_low_inside edge_low_outside edge_high_inside edge_high_outside edge_no_term edge_not_arming \
  edge_shift edge_unstepped; do
  caught $name pilot_steps
done

# the directed run catches every variant, the transfer bounds one step off among them
for name in $variants; do
  caught $name transfer +direct
done

echo "$checks passed, 0 failed"
