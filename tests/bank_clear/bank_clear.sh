#!/usr/bin/env bash
# ------------------------------------------------------------------
# bank_clear.sh
# Build and run the bank clear testbench
# ------------------------------------------------------------------

usage="usage: bank_clear.sh rtl OUT [--replace RTL_FILE]... SEED... | bank_clear.sh netlist OUT NETLIST SEED..."
name=bank-clear
top=bank_clear_tb
run_seconds=60
source "$(dirname "$0")/../part_bench.sh"

# ================================================================== design

case $mode in
    rtl)
        replacements=()
        while [ "$1" = --replace ]; do
            [ -n "$2" ] || { echo "$usage"; exit 1; }
            replacements+=("$(realpath "$2")")
            shift 2
        done
        add_design "${replacements[@]}" || exit 1
        ;;
    netlist)
        netlist=$1
        shift || true
        [ -s "$netlist" ] || { echo "bank-clear: netlist $netlist missing"; exit 1; }
        command -v yosys >/dev/null || { echo "bank-clear: yosys not found"; exit 1; }
        liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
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
seeds=("$@")
check_seeds

# ================================================================== build and runs

build "$out" || exit 1
run_all "$out" "$mode" || exit 1
