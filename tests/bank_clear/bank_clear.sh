#!/usr/bin/env bash
# ------------------------------------------------------------------
# bank_clear.sh
# Build and run the bank clear testbench
# ------------------------------------------------------------------

set -eo pipefail

usage="usage: bank_clear.sh rtl OUT [--replace RTL_FILE]... SEED... | bank_clear.sh netlist OUT NETLIST SEED..."
mode=$1
out=$2
shift 2 || { echo "$usage"; exit 1; }
root=$(cd "$(dirname "$0")/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
run_seconds=60

for tool in verilator make g++ python3 timeout; do
    command -v $tool >/dev/null || { echo "bank-clear: $tool not found"; exit 1; }
done
cd "$root"
sources=(tb/bank_clear_tb.sv "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
         tests/scan/sg13g2_slgcp_1.v)
defines=(-DFUNCTIONAL)

# ================================================================== design

case $mode in
    rtl)
        # A replacement takes the place of the design file with its name
        replacements=()
        while [ "$1" = --replace ]; do
            [ -n "$2" ] || { echo "$usage"; exit 1; }
            replacements+=("$(realpath "$2")")
            shift 2
        done
        sources+=("$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
            for replacement in "${replacements[@]}"; do
                if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
                    file=$replacement
                fi
            done
            sources+=("$file")
        done
        for replacement in "${replacements[@]}"; do
            printf '%s\n' "${sources[@]}" | grep -qx "$replacement" || \
                { echo "bank-clear: $replacement replaces no design file"; exit 1; }
        done
        ;;
    netlist)
        netlist=$1
        shift || true
        [ -s "$netlist" ] || { echo "bank-clear: netlist $netlist missing"; exit 1; }
        command -v yosys >/dev/null || { echo "bank-clear: yosys not found"; exit 1; }
        mkdir -p "$out"

        # The bench reaches each bank's array through the flattened
        # instance name
        for bank in 'g_pair[0].g_bank[0]' 'g_pair[0].g_bank[1]' 'g_pair[1].g_bank[0]' 'g_pair[1].g_bank[1]'; do
            count=$(grep -cF "RM_IHPSG13_2P_512x32_c2_bm_bist \\u_histogram/$bank.u_ram/u_macro " "$netlist" || true)
            [ "$count" = 1 ] || { echo "bank-clear: $netlist has $count SRAM instances named u_histogram/$bank.u_ram/u_macro"; exit 1; }
        done

        # Liberty gives every cell but the clock gate, whose model is our own
        if [ ! -s "$out/cells.v" ] || [ "$liberty" -nt "$out/cells.v" ]; then
            yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $liberty; write_verilog -noattr $out/cells.v" \
                >"$out/cells.log" 2>&1 || { cat "$out/cells.log"; echo "bank-clear: cell models failed"; exit 1; }
        fi
        if grep -q '^module sg13g2_slgcp_1\b' "$out/cells.v"; then
            echo "bank-clear: Liberty now models sg13g2_slgcp_1, drop the own model"
            exit 1
        fi
        sources+=("$out/cells.v" "$netlist")
        defines+=(-DNETLIST)
        ;;
    *)
        echo "$usage"
        exit 1
        ;;
esac
[ $# -gt 0 ] || { echo "$usage"; exit 1; }
for seed in "$@"; do
    [[ $seed =~ ^[0-9]+$ ]] || { echo "bank-clear: seed '$seed' is not a number"; exit 1; }
done
for source in "${sources[@]}"; do
    [ -s "$source" ] || { echo "bank-clear: $source missing"; exit 1; }
done
mkdir -p "$out"

# ================================================================== build

# Flops without a reset start from random values, as after power-up
rm -rf "$out/obj"
timeout 1200 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style "${defines[@]}" \
    --x-assign unique --x-initial unique \
    --top-module bank_clear_tb --Mdir "$out/obj" "${sources[@]}" \
    >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "bank-clear $mode: build failed"; exit 1; }

# ================================================================== runs

# Every line must be one the bench or the simulator is known to print
known='^(bank_clear_tb: |ERROR at |BENCH PASS$|BENCH FAIL)'
simulator='^- .*: Verilog \$finish$'
failed=0
for seed in "$@"; do
    log=$out/seed_$seed.log
    status=0
    start=$(date +%s)
    timeout $run_seconds "$out/obj/Vbank_clear_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
        +verilator+quiet >"$log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    grep -E '^bank_clear_tb: (seed|reset|.*word 0|.*q_ready|[0-9]+ drains)' "$log" || true
    grep -m 10 '^ERROR at ' "$log" || true
    unparsed=$(grep -vE "$known" "$log" | grep -vE "$simulator" || true)
    last=$(grep -vE "$simulator" "$log" | tail -1 || true)
    if [ $status -eq 124 ]; then
        echo "bank-clear $mode: seed $seed: FAIL, time-out after $run_seconds s"
        failed=1
    elif [ -n "$unparsed" ]; then
        echo "$unparsed" | head -5
        echo "bank-clear $mode: seed $seed: FAIL, unparsed lines in $log"
        failed=1
    elif [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
        echo "$last"
        echo "bank-clear $mode: seed $seed: FAIL in $seconds s, see $log"
        failed=1
    else
        echo "bank-clear $mode: seed $seed: PASS in $seconds s"
    fi
done
exit $failed
