#!/usr/bin/env bash
# ------------------------------------------------------------------
# survivors.sh
# Survivor bench on the design and on mutant copies
# ------------------------------------------------------------------

set -eo pipefail

usage="usage: survivors.sh rtl OUT [SEED]... | survivors.sh mutants OUT [SEED]..."
mode=$1
out=$2
shift 2 || { echo "$usage"; exit 1; }
[ -n "$out" ] || { echo "$usage"; exit 1; }
seeds=("$@")
[ ${#seeds[@]} -gt 0 ] || seeds=(1 2)
for seed in "${seeds[@]}"; do
    [[ $seed =~ ^[0-9]+$ ]] || { echo "survivors: seed '$seed' is not a number"; exit 1; }
done
root=$(cd "$(dirname "$0")/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
run_seconds=30

for tool in verilator make g++ python3 timeout; do
    command -v $tool >/dev/null || { echo "survivors: $tool not found"; exit 1; }
done
[ -n "$PDK_ROOT" ] || { echo "survivors: PDK_ROOT is not set"; exit 1; }
cd "$root"
mutate="python3 $root/tests/survivors/mutate.py"
design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ================================================================== build

# build FOLDER [REPLACEMENT]... builds the bench in FOLDER/obj. A
# replacement takes the place of the design file with its name.
build() {
    local folder=$1
    shift
    local replacements=("$@")
    local sources=(tb/survivor_tb.sv tb/survivor_check.sv tests/scan/sg13g2_slgcp_1.v
                   "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
                   "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    local file replacement source
    for file in $design_files; do
        for replacement in "${replacements[@]}"; do
            [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
        done
        sources+=("$file")
    done
    for replacement in "${replacements[@]}"; do
        local used=0
        for source in "${sources[@]}"; do
            [ "$source" = "$replacement" ] && used=1
        done
        [ $used = 1 ] || { echo "survivors: $replacement replaces no design file"; return 1; }
    done
    for source in "${sources[@]}"; do
        [ -s "$source" ] || { echo "survivors: $source missing"; return 1; }
    done
    mkdir -p "$folder"

    # Flops without a reset start from random values, as after power-up
    rm -rf "$folder/obj"
    timeout 600 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --x-assign unique --x-initial unique \
        --top-module survivor_tb --Mdir "$folder/obj" "${sources[@]}" \
        >"$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; echo "survivors: build in $folder failed"; return 1; }
}

# ================================================================== runs

# run FOLDER SEED sets verdict to PASS, FAIL (the bench's own), ASSERT (an
# assertion in the design), TIMEOUT or UNKNOWN, and first_error to the first
# error line.
known='^(survivor_tb: |ERROR at |BENCH PASS$|BENCH FAIL)'
simulator='^- .*: Verilog \$finish$'
assertion='^(\[[0-9]+\] %Error: .*Assertion failed.*|%Error: .*Verilog \$stop|Aborting\.\.\.)$'
run() {
    local folder=$1
    local seed=$2
    local log=$folder/seed_$seed.log
    local status=0
    local last unparsed
    timeout $run_seconds "$folder/obj/Vsurvivor_tb" +seed="$seed" +period_ns=8.47 \
        +verilator+seed+"$seed" +verilator+rand+reset+2 +verilator+quiet >"$log" 2>&1 || status=$?
    last=$(grep -vE "$simulator" "$log" | tail -1 || true)
    unparsed=$(grep -vE "$known" "$log" | grep -vE "$simulator" | grep -vE "$assertion" || true)
    first_error=$(grep -m 1 -E '^ERROR at |%Error' "$log" || true)
    if [ $status -eq 124 ]; then
        verdict=TIMEOUT
    elif [ -n "$unparsed" ]; then
        echo "$unparsed" | head -5
        verdict=UNKNOWN
    elif grep -qE "$assertion" "$log"; then
        verdict=ASSERT
    elif [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE '^BENCH FAIL|^ERROR at ' "$log"; then
        verdict=PASS
    elif [ $status -eq 0 ] && [[ $last == "BENCH FAIL"* ]]; then
        verdict=FAIL
    else
        verdict=UNKNOWN
    fi
}

# Builds the design as it stands and runs every seed, all of which must pass
check_design() {
    local folder=$1
    local failed=0
    local start seed
    start=$(date +%s)
    build "$folder" || return 1
    echo "survivors: design built in $(( $(date +%s) - start )) s"
    for seed in "${seeds[@]}"; do
        start=$(date +%s)
        run "$folder" "$seed"
        grep -E '^survivor_tb: ' "$folder/seed_$seed.log" | grep -vE ': seed ' || true
        grep -m 10 -E '^ERROR at |%Error' "$folder/seed_$seed.log" || true
        echo "survivors: design, seed $seed: $verdict in $(( $(date +%s) - start )) s"
        [ "$verdict" = PASS ] || failed=1
    done
    return $failed
}

case $mode in
    rtl)
        check_design "$out" || { echo "SURVIVORS FAIL"; exit 1; }
        echo "SURVIVORS PASS"
        ;;

    mutants)
        # The verdicts on mutants mean nothing unless the design passes
        check_design "$out/design" || { echo "survivors: the design fails, mutants not run"; echo "SURVIVORS FAIL"; exit 1; }

        listing=$($mutate --list) || { echo "survivors: mutant list unreadable"; exit 1; }
        [ -n "$listing" ] || { echo "survivors: no mutant listed"; exit 1; }
        failed=0
        killed=0
        unkillable=0
        total=0
        while read -r number draw cited expected; do
            total=$((total + 1))
            folder=$out/mutant_$number
            rm -rf "$folder"
            change=$($mutate --describe "$number" | head -1)
            edited=$($mutate "$number" "$root/rtl" "$folder/rtl") || { echo "$edited"; failed=1; continue; }
            copy=$(ls "$folder"/rtl/*.v)
            start=$(date +%s)
            if ! build "$folder" "$copy"; then
                echo "survivors: mutant $number: ERROR, the copy did not build"
                failed=1
                continue
            fi
            summary=""
            errors=()
            passes=0
            unjudged=0
            for seed in "${seeds[@]}"; do
                run "$folder" "$seed"
                summary+="${summary:+, }seed $seed $verdict"
                [ -n "$first_error" ] && errors+=("$first_error")
                [ "$verdict" = PASS ] && passes=$((passes + 1))
                [ "$verdict" = UNKNOWN ] && unjudged=$((unjudged + 1))
            done
            seconds=$(( $(date +%s) - start ))
            echo "mutant $number ($draw) $cited: $change"
            echo "$edited" | sed 's/^/    /'
            if [ $unjudged -ne 0 ]; then
                echo "    ERROR: a run could not be judged ($summary), see $folder"
                failed=1
            elif [ "$expected" = kill ]; then
                if [ $passes -ne 0 ]; then
                    echo "    SURVIVED: $summary in $seconds s"
                    failed=1
                else
                    echo "    killed: $summary in $seconds s"
                    echo "    first error: ${errors[0]}"
                    killed=$((killed + 1))
                fi
            else
                reason=$($mutate --describe "$number" | tail -1)
                if [ $passes -ne ${#seeds[@]} ]; then
                    echo "    ERROR: listed as not killable, yet the bench fails ($summary), so the reason below is wrong"
                    echo "    first error: ${errors[0]}"
                    failed=1
                else
                    echo "    not killable, survives as expected: $summary in $seconds s"
                    unkillable=$((unkillable + 1))
                fi
                echo "    reason: $reason"
            fi
        done <<<"$listing"

        echo "survivors: $total mutants, $killed killed, $unkillable not killable"
        if [ $failed -ne 0 ] || [ $((killed + unkillable)) -ne $total ]; then
            echo "SURVIVORS FAIL"
            exit 1
        fi
        echo "SURVIVORS PASS"
        ;;

    *)
        echo "$usage"
        exit 1
        ;;
esac
