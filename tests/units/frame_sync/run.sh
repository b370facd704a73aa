#!/bin/sh
# Frame synchronizer unit test: model against RTL, slot by slot, then a run that must fail.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/units/frame_sync"
mkdir -p "$build"

python3 "$here/vectors.py" "$build/vectors" "$@"

verilator --binary --timing -Wno-fatal --top-module tb_frame_sync -Mdir "$build/obj" -o tb_frame_sync \
  "$root/rtl/maloja_pkg.sv" "$root"/rtl/frame_sync*.sv "$here/tb_frame_sync.sv" > "$build/verilator.log" 2>&1 \
  || { tail -20 "$build/verilator.log"; exit 1; }

"$build/obj/tb_frame_sync" +vectors="$build/vectors"

# one wrong model value must be caught
python3 "$here/vectors.py" "$build/vectors_wrong" --corrupt 40000 "$@" > /dev/null
if "$build/obj/tb_frame_sync" +vectors="$build/vectors_wrong" > "$build/wrong.log" 2>&1; then
  echo "FAIL: a wrong model value went unnoticed"
  exit 1
fi
grep -m 1 "slot" "$build/wrong.log" | sed 's/^/wrong value caught: /'

echo "2 passed, 0 failed"
