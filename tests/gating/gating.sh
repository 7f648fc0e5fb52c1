#!/usr/bin/env bash
# ------------------------------------------------------------------
# gating.sh
# Build and run the entry clock gate testbench
# ------------------------------------------------------------------

set -eo pipefail

usage="usage: gating.sh OUT [--replace FILE]... [--errors N] PLUSARGS..."
out=$1
shift || true
[ -n "$out" ] || { echo "$usage"; exit 1; }
root=$(cd "$(dirname "$0")/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# A replacement takes the place of the design or bench file with its name
replacements=()
error_limit=1
while [ $# -gt 0 ]; do
    case $1 in
        --replace) replacements+=("$(realpath "$2")"); shift 2 ;;
        --errors)  error_limit=$2; shift 2 ;;
        *)         break ;;
    esac
done
[ $# -gt 0 ] || { echo "$usage"; exit 1; }

for tool in verilator make g++ python3 timeout; do
    command -v $tool >/dev/null || { echo "gating: $tool not found"; exit 1; }
done
cd "$root"
sources=(tests/scan/sg13g2_slgcp_1.v
         "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
         "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in tb/gating_tb.sv tb/gating_check.sv $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    for replacement in "${replacements[@]}"; do
        if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
            file=$replacement
        fi
    done
    sources+=("$file")
done
for source in "${sources[@]}"; do
    [ -s "$source" ] || { echo "gating: $source missing"; exit 1; }
done
for replacement in "${replacements[@]}"; do
    printf '%s\n' "${sources[@]}" | grep -qx "$replacement" || { echo "gating: $replacement replaces no design or bench file"; exit 1; }
done
mkdir -p "$out"

# ================================================================== build

# Flops without a reset start from random values, as after power-up
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-assign unique --x-initial unique \
    --top-module gating_tb --Mdir "$out/obj" "${sources[@]}" \
    >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "gating: build failed"; exit 1; }

# ================================================================== runs

# Every line must be one the bench or the simulator is known to print
known='^(gating_tb: |MISMATCH at |BENCH (PASS|FAIL)$)'
simulator='^(- .*: Verilog \$finish|\[[0-9]+\] %Error: gating_check\.sv:[0-9]+: Assertion failed in .*|%Error: .*Verilog \$stop|-Info: .*Verilog \$stop, ignored due to \+verilator\+error\+limit|Aborting\.\.\.)'
# Each checker prints its first two errors. A broken copy is run with a
# higher error limit, so that every group reports before the simulator stops.
failed=0
for run in "$@"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' ',_')
    log=$out/$name.log
    status=0
    # shellcheck disable=SC2086
    timeout 600 "$out/obj/Vgating_tb" $run +period_ns=8.47 +require_gate_checks +verilator+seed+7 +verilator+rand+reset+2 \
        +verilator+error+limit+"$error_limit" +verilator+quiet >"$log" 2>&1 || status=$?
    grep -E '^gating_tb: |^MISMATCH |Assertion failed' "$log" | head -20 || true
    unparsed=$(grep -vE "$known" "$log" | grep -vE "$simulator" || true)
    if [ -n "$unparsed" ]; then
        echo "$unparsed" | head -5
        echo "gating: $run: unparsed lines in $log"
        failed=1
    elif [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' "$log" || grep -qE '^BENCH FAIL$|^MISMATCH |%Error' "$log"; then
        echo "gating: $run: FAIL, see $log"
        failed=1
    else
        echo "gating: $run: PASS"
    fi
done
exit $failed
