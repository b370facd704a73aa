#!/usr/bin/env bash
# four-state reset simulation of the RTL or a netlist
# usage: reset_sim.sh [--control] [--flops] [--self-test FILE] OUT_DIR "SIMULATOR" SOURCES...
set -euo pipefail

defines=()
broken_file=""
while [[ $# -gt 0 && $1 == --* ]]; do
    case $1 in
        --control) defines+=("+define+CONTROL_STATE"); shift ;;
        --flops) defines+=("+define+FLOP_STATE" tb/reset/flop_state_check.sv); shift ;;
        --self-test) broken_file=$2; shift 2 ;;
        *) echo "reset: unknown option $1" >&2; exit 2 ;;
    esac
done
out=$1
simulator=$2
shift 2
sources=("$@")
bench=tb/reset/reset_tb.sv

run() {
    local dir=$1
    shift
    mkdir -p "$dir"
    printf '%s\n' "${defines[@]}" "$@" "$bench" > "$dir/files.f"
    local status=0
    $simulator -f "$dir/files.f" --top reset_tb > "$dir/reset.log" 2>&1 || status=$?
    grep -h "unknown\|error\|Error\|RESET PASS" "$dir/reset.log" | head -40
    [[ $status -eq 0 ]] && grep -q "^RESET PASS" "$dir/reset.log"
}

if ! run "$out" "${sources[@]}"; then
    echo "reset: FAIL, see $out/reset.log"
    exit 1
fi
echo "reset: PASS"

# A copy of one file with every reset taken out must fail.
if [[ -n $broken_file ]]; then
    broken_dir=$out/broken
    mkdir -p "$broken_dir"
    copy=$broken_dir/$(basename "$broken_file")
    sed -e 's/ or negedge rst_n//' -e 's/if (!rst_n)/if (1'"'"'b0)/' "$broken_file" > "$copy"
    if cmp -s "$broken_file" "$copy"; then
        echo "reset: FAIL, no reset found to take out of $broken_file"
        exit 1
    fi
    broken_sources=()
    for source in "${sources[@]}"; do
        [[ $source == "$broken_file" ]] && broken_sources+=("$copy") || broken_sources+=("$source")
    done
    if run "$broken_dir" "${broken_sources[@]}" > "$broken_dir/summary.txt"; then
        echo "reset: FAIL, $broken_file without its reset passed"
        exit 1
    fi
    echo "reset self-test: $broken_file without its reset fails as it must ($(grep -m1 unknown "$broken_dir/summary.txt" || tail -1 "$broken_dir/summary.txt"))"
fi
