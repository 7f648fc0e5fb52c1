# ------------------------------------------------------------------
# part_bench.sh
# Build and run steps of the partition benches
# ------------------------------------------------------------------

# Sourced by a bench script after it sets usage, name (message prefix), top
# (bench module) and run_seconds. It takes the mode and output folder from
# the script's arguments, and the steps below use the arrays sources,
# defines and seeds.

set -eo pipefail

mode=$1
out=$2
shift 2 || { echo "$usage"; exit 1; }
[ -n "$out" ] || { echo "$usage"; exit 1; }

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for tool in verilator make g++ python3 timeout; do
    command -v $tool >/dev/null || { echo "$name: $tool not found"; exit 1; }
done
[ -n "$PDK_ROOT" ] || { echo "$name: PDK_ROOT is not set"; exit 1; }
cd "$root"

sources=(tb/$top.sv tests/scan/sg13g2_slgcp_1.v
         "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
defines=(-DFUNCTIONAL)

check_seeds() {
    [ ${#seeds[@]} -gt 0 ] || { echo "$name: no seed given"; exit 1; }
    local seed
    for seed in "${seeds[@]}"; do
        [[ $seed =~ ^[0-9]+$ ]] || { echo "$name: seed '$seed' is not a number"; exit 1; }
    done
}

# ================================================================== design

# add_design [REPLACEMENT]... adds the RTL to sources. A replacement takes the
# place of the design file with its name.
add_design() {
    local replacements=("$@")
    local file replacement
    sources+=("$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
        for replacement in "${replacements[@]}"; do
            [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
        done
        sources+=("$file")
    done
    for replacement in "${replacements[@]}"; do
        printf '%s\n' "${sources[@]}" | grep -qxF "$replacement" || \
            { echo "$name: $replacement replaces no design file"; return 1; }
    done
}

# ================================================================== build

# build FOLDER builds the bench from sources in FOLDER/obj
build() {
    local folder=$1
    local source
    for source in "${sources[@]}"; do
        [ -s "$source" ] || { echo "$name: $source missing"; return 1; }
    done
    mkdir -p "$folder"

    # Flops without a reset start from random values, as after power-up
    rm -rf "$folder/obj"
    timeout 1200 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style "${defines[@]}" \
        --x-assign unique --x-initial unique -I"$root/tb" \
        --top-module $top --Mdir "$folder/obj" "${sources[@]}" \
        >"$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; echo "$name: build in $folder failed"; return 1; }
}

# ================================================================== runs

# run FOLDER SEED sets verdict to PASS, FAIL (the bench's own), ASSERT (an
# assertion in the design), TIMEOUT or UNKNOWN, and first_error to the first
# error line.
known="^($top: |ERROR at |BENCH PASS\$|BENCH FAIL)"
simulator='^- .*: Verilog \$finish$'
assertion='^(\[[0-9]+\] %Error: .*Assertion failed.*|%Error: .*Verilog \$stop|Aborting\.\.\.)$'
run() {
    local folder=$1
    local seed=$2
    local log=$folder/seed_$seed.log
    local status=0
    local last unparsed
    timeout $run_seconds "$folder/obj/V$top" +seed="$seed" +period_ns=8.47 \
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

# run_all FOLDER LABEL runs every seed on a built bench, all of which must
# pass
run_all() {
    local folder=$1
    local label=$2
    local failed=0
    local start seed
    for seed in "${seeds[@]}"; do
        start=$(date +%s)
        run "$folder" "$seed"
        grep -E "^$top: " "$folder/seed_$seed.log" | grep -vE ': seed ' || true
        grep -m 10 -E '^ERROR at |%Error' "$folder/seed_$seed.log" || true
        echo "$name $label, seed $seed: $verdict in $(( $(date +%s) - start )) s"
        [ "$verdict" = PASS ] || failed=1
    done
    return $failed
}
