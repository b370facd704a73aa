#!/bin/sh
# Frame synchronizer unit test: model against RTL, slot by slot, then runs that must fail.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/units/frame_sync"
rm -rf "$build/broken"
mkdir -p "$build/broken"

# Broken variants, each one edit of rtl/frame_sync.sv or a few that go together: the known SOF
# and LOCKED marks, and the bound that confirms an SOF in verify
variants=""
variant() {
  name=$1
  shift
  variants="$variants $name"
  cp "$root/rtl/frame_sync.sv" "$build/broken/$name.sv"
  while [ $# -ge 2 ]; do
    sed "s/$1/$2/" "$build/broken/$name.sv" > "$build/broken/$name.next"
    if cmp -s "$build/broken/$name.sv" "$build/broken/$name.next"; then
      echo "FAIL: variant $name not made, rtl/frame_sync.sv no longer holds the line it edits"
      exit 1
    fi
    mv "$build/broken/$name.next" "$build/broken/$name.sv"
    shift 2
  done
}
variant bridged_known "known_sof = sof_field && missed == 4'd0;" "known_sof = sof_field;"
variant lock_at_start "frame_locked <= decided_state == LOCK;" \
  "frame_locked <= decided_state == LOCK || (decided_checking \&\& decided_lock_target);"
variant lock_at_next_start "frame_locked <= 1'b1;" "frame_locked <= frame_locked;"
variant verify_hit '^        if (kept) begin$' '        if (hit) begin'

# The hold of a bridged SOF in lock, which takes every metric: never held, held without pilots,
# held only from a metric bound (half the threshold, one above or below it, the lock bound or a
# quarter of the threshold), then the marks of a held SOF. The bound is a register beside kept,
# as the decision reads only registered compares.
held="start_held = pilots;"
variant held_never "$held" "start_held = 1'b0;"
variant held_without_pilots "$held" "start_held = 1'b1;"
held_from() {
  variant "$1" "$held" "start_held = faint \&\& pilots;" \
    "^  logic              kept;\$" "  logic              kept, faint;" \
    "^      kept <= 1'b0;\$" "      kept <= 1'b0; faint <= 1'b0;" \
    "^      kept <= {5'd0, metric} .*;\$" "& faint <= {5'd0, metric} $2;"
}
held_from held_half_threshold ">= threshold - {1'b0, threshold[15:1]}"
held_from held_above_half "> threshold - {1'b0, threshold[15:1]}"
held_from held_below_half ">= threshold - {1'b0, threshold[15:1]} - 16'd1"
held_from held_lock_bound ">= threshold - {2'b0, threshold[15:2]}"
held_from held_quarter_threshold ">= {2'b0, threshold[15:2]}"
variant held_sticky "held <= decided_held;" "held <= held || decided_held;"
variant held_field_last "((known_sof || held_sof) && symbol == 7'd25)" "(known_sof \&\& symbol == 7'd25)"
variant held_reference "if (known_sof || held_sof) begin" "if (known_sof) begin"

compile() {
  name=$1
  shift
  verilator --binary -j 3 --timing -Wno-fatal -Werror-PINMISSING --top-module tb_frame_sync -Mdir "$build/$name" \
    -o tb_frame_sync "$root/rtl/maloja_pkg.sv" "$@" "$root/rtl/frame_sync_correlator.sv" \
    "$root/rtl/frame_sync_scrambler.sv" "$here/tb_frame_sync.sv" > "$build/$name.log" 2>&1 \
    || { tail -20 "$build/$name.log"; return 1; }
}

# A variant build starts from a copy of the unchanged one and keeps its runtime objects (make's
# -o), which take most of the time of a build.
compile_variant() {
  rm -rf "$build/$1"
  cp -rp "$build/obj" "$build/$1"
  compile "$1" -MAKEFLAGS "-o verilated.o -o verilated_timing.o -o verilated_threads.o" "$build/broken/$1.sv"
}

# Simulator builds run six at a time: the oldest one is waited for before a seventh starts.
pids=""
wait_turn() {
  set -- $pids
  if [ $# -ge 6 ]; then
    wait "$1" || built=0
    shift
    pids="$*"
  fi
}

# the two vector sets beside the simulator builds
python3 "$here/vectors.py" "$build/vectors" "$@" > "$build/vectors.log" 2>&1 & models="$!"
python3 "$here/vectors.py" "$build/vectors_wrong" --corrupt 40000 "$@" > "$build/vectors_wrong.log" 2>&1 &
models="$models $!"
built=1
compile obj "$root/rtl/frame_sync.sv" || built=0
for name in $variants; do
  [ "$built" -eq 1 ] || break
  wait_turn
  compile_variant "$name" & pids="$pids $!"
done
for pid in $models $pids; do
  wait "$pid" || built=0
done
cat "$build/vectors.log"
if [ "$built" -eq 0 ]; then
  grep '^FAIL' "$build/vectors_wrong.log" || true
  echo "FAIL: a vector set or simulator build failed"
  exit 1
fi

# Every output in every slot, with SOFs at the lock bound and just below it in frames with
# pilots and without, and bridged SOFs with pilots one below half the threshold and below a
# quarter of it, which are held as well.
"$build/obj/tb_frame_sync" +vectors="$build/vectors"
passed=1

# one wrong model value must be caught
if "$build/obj/tb_frame_sync" +vectors="$build/vectors_wrong" > "$build/wrong.log" 2>&1 \
  || ! grep -q '^slot ' "$build/wrong.log"; then
  echo "FAIL: a wrong model value went unnoticed"
  exit 1
fi
grep -m 1 '^slot ' "$build/wrong.log" | sed 's/^/wrong value caught: /'
passed=$((passed + 1))

# every broken variant must disagree with the model somewhere
for name in $variants; do
  if "$build/$name/tb_frame_sync" +vectors="$build/vectors" > "$build/$name.run.log" 2>&1 \
    || ! grep -q '^slot ' "$build/$name.run.log"; then
    echo "FAIL: variant $name went unnoticed"
    exit 1
  fi
  grep -m 1 '^slot ' "$build/$name.run.log" | sed "s/^/variant $name caught: /"
  passed=$((passed + 1))
done

echo "$passed passed, 0 failed"
