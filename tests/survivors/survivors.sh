#!/usr/bin/env bash
# ------------------------------------------------------------------
# survivors.sh
# Survivor bench on the design and on mutant copies
# ------------------------------------------------------------------

usage="usage: survivors.sh rtl OUT [SEED]... | survivors.sh mutants OUT [SEED]..."
name=survivors
top=survivor_tb
run_seconds=30
source "$(dirname "$0")/../part_bench.sh"
sources+=(tb/survivor_check.sv)
seeds=("$@")
[ ${#seeds[@]} -gt 0 ] || seeds=(1 2)
check_seeds
mutate="python3 $root/tests/survivors/mutate.py"
bench_sources=("${sources[@]}")

# ================================================================== design and mutants

# build_design FOLDER [REPLACEMENT]... builds the bench on the RTL in FOLDER
build_design() {
    local folder=$1
    shift
    sources=("${bench_sources[@]}")
    add_design "$@" && build "$folder"
}

# Builds the design as it stands and runs every seed, all of which must pass
check_design() {
    local folder=$1
    local start
    start=$(date +%s)
    build_design "$folder" || return 1
    echo "survivors: design built in $(( $(date +%s) - start )) s"
    run_all "$folder" design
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
            if ! build_design "$folder" "$copy"; then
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
