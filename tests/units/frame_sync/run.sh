#!/bin/sh
# Frame synchronizer unit test: model against RTL, slot by slot, then runs that must fail.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/units/frame_sync"
rm -rf "$build/broken"
mkdir -p "$build/broken"

# broken variants, one edit each of rtl/frame_sync.sv
variants=""
variant() {
  variants="$variants $1"
  sed "s/$2/$3/" "$root/rtl/frame_sync.sv" > "$build/broken/$1.sv"
  if cmp -s "$root/rtl/frame_sync.sv" "$build/broken/$1.sv"; then
    echo "FAIL: variant $1 not made, rtl/frame_sync.sv no longer holds the line it edits"
    exit 1
  fi
}
variant bridged_known "known_sof = sof_field && missed == 4'd0;" "known_sof = sof_field;"
variant lock_at_start "frame_locked <= decided_state == LOCK;" \
  "frame_locked <= decided_state == LOCK || (decided_checking \&\& decided_lock_target);"
variant lock_at_next_start "frame_locked <= 1'b1;" "frame_locked <= frame_locked;"
variant verify_hit '^        if (kept) begin$' '        if (hit) begin'

compile() {
  name=$1
  shift
  verilator --binary --timing -Wno-fatal -Werror-PINMISSING --top-module tb_frame_sync -Mdir "$build/$name" \
    -o tb_frame_sync "$root/rtl/maloja_pkg.sv" "$@" "$root/rtl/frame_sync_correlator.sv" \
    "$root/rtl/frame_sync_scrambler.sv" "$here/tb_frame_sync.sv" > "$build/$name.log" 2>&1 \
    || { tail -20 "$build/$name.log"; return 1; }
}

# simulator builds beside the two vector sets
compile obj "$root/rtl/frame_sync.sv" & pids="$!"
for name in $variants; do
  compile "$name" "$build/broken/$name.sv" & pids="$pids $!"
done
python3 "$here/vectors.py" "$build/vectors" "$@" || { wait; exit 1; }
python3 "$here/vectors.py" "$build/vectors_wrong" --corrupt 40000 "$@" > /dev/null || { wait; exit 1; }
for pid in $pids; do
  wait "$pid" || { echo "FAIL: a vector set or simulator build failed"; exit 1; }
done

"$build/obj/tb_frame_sync" +vectors="$build/vectors"

# one wrong model value must be caught
if "$build/obj/tb_frame_sync" +vectors="$build/vectors_wrong" > "$build/wrong.log" 2>&1 \
  || ! grep -q '^slot ' "$build/wrong.log"; then
  echo "FAIL: a wrong model value went unnoticed"
  exit 1
fi
grep -m 1 '^slot ' "$build/wrong.log" | sed 's/^/wrong value caught: /'

# every broken variant must disagree with the model somewhere
for name in $variants; do
  if "$build/$name/tb_frame_sync" +vectors="$build/vectors" > "$build/$name.run.log" 2>&1 \
    || ! grep -q '^slot ' "$build/$name.run.log"; then
    echo "FAIL: variant $name went unnoticed"
    exit 1
  fi
  grep -m 1 '^slot ' "$build/$name.run.log" | sed "s/^/variant $name caught: /"
done

echo "6 passed, 0 failed"
