#!/usr/bin/env bash
# ------------------------------------------------------------------
# reset_phase.sh
# Build and run the reset phase testbench
# ------------------------------------------------------------------

set -eo pipefail

out=$1
fifo=$2
seed=${3:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)

[ -n "$out" ] && [ -n "$fifo" ] || { echo "usage: reset_phase.sh OUT FIFO_RTL [SEED]"; exit 1; }
for tool in verilator make g++; do
    command -v $tool >/dev/null || { echo "reset-phase: $tool not found"; exit 1; }
done
cd "$root"
sources=(tb/reset_phase_tb.sv rtl/hpb_reset_sync.v rtl/hpb_sync.v rtl/hpb_slice.v "$fifo")
for source in "${sources[@]}"; do
    [ -s "$source" ] || { echo "reset-phase: $source missing"; exit 1; }
done
mkdir -p "$out"

# ================================================================== build

# Flops without a reset start from random values, as after power-up.
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module reset_phase_tb --Mdir "$out/obj" "${sources[@]}" \
    >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "reset-phase: build failed"; exit 1; }

# ================================================================== run

status=0
"$out/obj/Vreset_phase_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 +verilator+quiet \
    >"$out/sim.log" 2>&1 || status=$?

# Every line must be one the bench or the simulator is known to print
known='^(ERROR |seed |resets |phases |states |beats |errors |RESET PHASE (PASS|FAIL)$)'
simulator='^(- .*: Verilog \$finish|\[[0-9]+\] %Fatal: .*reset phase check failed|%Error: .*Verilog \$stop|Aborting\.\.\.)'
unparsed=$(grep -vE "$known" "$out/sim.log" | grep -vE "$simulator" || true)
grep -E "$known" "$out/sim.log" || true
if [ -n "$unparsed" ]; then
    echo "$unparsed" | head -5
    echo "reset-phase: unparsed lines in $out/sim.log"
    exit 1
fi
for field in seed resets phases states beats errors; do
    grep -q "^$field " "$out/sim.log" || { echo "reset-phase: no $field line"; exit 1; }
done
if [ $status -ne 0 ] || grep -q '^RESET PHASE FAIL$' "$out/sim.log" || ! grep -q '^RESET PHASE PASS$' "$out/sim.log"; then
    echo "reset-phase: FAIL, see $out/sim.log"
    exit 1
fi
echo "reset-phase: PASS"
