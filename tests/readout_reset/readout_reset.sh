#!/usr/bin/env bash
# ------------------------------------------------------------------
# readout_reset.sh
# Build and run the readout reset testbench
# ------------------------------------------------------------------

set -eo pipefail

usage="usage: readout_reset.sh rtl OUT [--replace RTL_FILE]... PERIODS TEST... |
       readout_reset.sh netlist OUT TOP_NETLIST PART_NETLIST PERIODS TEST...
PERIODS is a comma-separated list of clk_core periods in ns"
mode=$1
out=$2
shift 2 || { echo "$usage"; exit 1; }
[ -n "$out" ] || { echo "$usage"; exit 1; }
root=$(cd "$(dirname "$0")/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

for tool in verilator make g++ python3 timeout; do
    command -v $tool >/dev/null || { echo "readout-reset: $tool not found"; exit 1; }
done
[ -n "$PDK_ROOT" ] || { echo "readout-reset: PDK_ROOT is not set"; exit 1; }
cd "$root"
sources=(tb/readout_reset_tb.sv tests/scan/sg13g2_slgcp_1.v
         "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
         "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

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
        for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
            for replacement in "${replacements[@]}"; do
                [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
            done
            sources+=("$file")
        done
        for replacement in "${replacements[@]}"; do
            printf '%s\n' "${sources[@]}" | grep -qxF "$replacement" || \
                { echo "readout-reset: $replacement replaces no design file"; exit 1; }
        done
        ;;
    netlist)
        top_netlist=$1
        part_netlist=$2
        shift 2 || { echo "$usage"; exit 1; }
        for netlist in "$top_netlist" "$part_netlist"; do
            [ -s "$netlist" ] || { echo "readout-reset: netlist $netlist missing"; exit 1; }
        done
        grep -q '^module hpb_top\b' "$top_netlist" || { echo "readout-reset: $top_netlist holds no module hpb_top"; exit 1; }
        grep -q '^module hpb_part\b' "$part_netlist" || { echo "readout-reset: $part_netlist holds no module hpb_part"; exit 1; }
        twice=$(cat "$top_netlist" "$part_netlist" | sed -n 's/^module \([A-Za-z0-9_$\\]*\).*/\1/p' | sort | uniq -d)
        [ -z "$twice" ] || { echo "readout-reset: modules in both netlists: $twice"; exit 1; }
        command -v yosys >/dev/null || { echo "readout-reset: yosys not found"; exit 1; }
        mkdir -p "$out"

        # Liberty gives every cell but the clock gate, whose model is our own
        if [ ! -s "$out/cells.v" ] || [ "$liberty" -nt "$out/cells.v" ]; then
            yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $liberty; write_verilog -noattr $out/cells.v" \
                >"$out/cells.log" 2>&1 || { cat "$out/cells.log"; echo "readout-reset: cell models failed"; exit 1; }
        fi
        if grep -q '^module sg13g2_slgcp_1\b' "$out/cells.v"; then
            echo "readout-reset: Liberty now models sg13g2_slgcp_1, drop the own model"
            exit 1
        fi
        sources+=("$out/cells.v" "$top_netlist" "$part_netlist")
        ;;
    *)
        echo "$usage"
        exit 1
        ;;
esac

periods=$1
shift || true
[[ $periods =~ ^[0-9]+(\.[0-9]+)?(,[0-9]+(\.[0-9]+)?)*$ ]] || { echo "$usage"; exit 1; }
[ $# -gt 0 ] || { echo "$usage"; exit 1; }
for source in "${sources[@]}"; do
    [ -s "$source" ] || { echo "readout-reset: $source missing"; exit 1; }
done
mkdir -p "$out"

# ================================================================== build

# Flops without a reset start from random values, as after power-up
rm -rf "$out/obj"
timeout 1200 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-assign unique --x-initial unique \
    --top-module readout_reset_tb --Mdir "$out/obj" "${sources[@]}" \
    >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "readout-reset: build failed"; exit 1; }

# ================================================================== runs

# Every line must be one the bench or the simulator is known to print
known='^(readout_reset_tb: |MISMATCH at |BENCH (PASS|FAIL)$)'
simulator='^- .*: Verilog \$finish$'
failed=0
for period in ${periods//,/ }; do
    for test in "$@"; do
        log=$out/$test-$period.log
        status=0
        start=$(date +%s)
        timeout 300 "$out/obj/Vreadout_reset_tb" +test="$test" +period_ns="$period" \
            +verilator+seed+7 +verilator+rand+reset+2 +verilator+quiet >"$log" 2>&1 || status=$?
        seconds=$(( $(date +%s) - start ))
        grep -E '^readout_reset_tb: ' "$log" | grep -v ': test ' || true
        grep -m 5 -E '^MISMATCH |%Error' "$log" || true
        unparsed=$(grep -vE "$known" "$log" | grep -vE "$simulator" || true)
        last=$(grep -vE "$simulator" "$log" | tail -1 || true)
        if [ $status -eq 124 ]; then
            echo "readout-reset: $test at $period ns: TIMEOUT after $seconds s, see $log"
            failed=1
        elif [ -n "$unparsed" ]; then
            echo "$unparsed" | head -5
            echo "readout-reset: $test at $period ns: unparsed lines in $log"
            failed=1
        elif [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE '^BENCH FAIL$|^MISMATCH ' "$log"; then
            echo "readout-reset: $test at $period ns: FAIL in $seconds s, see $log"
            failed=1
        else
            echo "readout-reset: $test at $period ns: PASS in $seconds s"
        fi
    done
done
exit $failed
