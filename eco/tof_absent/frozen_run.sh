#!/usr/bin/env bash
# ------------------------------------------------------------------
# frozen_run.sh
# Unmeasured TOF case on the frozen RTL and bench
# ------------------------------------------------------------------

# Passes only when the locked bench on the frozen RTL fails the case on a
# readout beat. A build failure, a crash, a time-out or any other failure
# does not count.

set -eo pipefail

usage="usage: frozen_run.sh OUT"
out=${1:?$usage}
root=$(cd "$(dirname "$0")/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cases=eco/tof_absent/tof_absent

for tool in verilator make g++ python3 timeout; do
    command -v $tool >/dev/null || { echo "frozen_run: $tool not found"; exit 1; }
done
[ -n "$PDK_ROOT" ] || { echo "frozen_run: PDK_ROOT is not set"; exit 1; }
cd "$root"

sources=(tb/hpb_tb.sv tests/scan/sg13g2_slgcp_1.v
         "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
         "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    sources+=("$file")
done
for source in "${sources[@]}" "$cases.in.hex" "$cases.out.hex"; do
    [ -s "$source" ] || { echo "frozen_run: $source missing"; exit 1; }
done
mkdir -p "$out"

# ================================================================== build

timeout 1200 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-assign unique --x-initial unique \
    --top-module hpb_tb --Mdir "$out/obj" "${sources[@]}" \
    >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "frozen_run: build failed"; exit 1; }

# ================================================================== run

log=$out/run.log
status=0
timeout 300 "$out/obj/Vhpb_tb" +verilator+seed+1 +test=directed +cases=$cases +period_ns=8.47 \
    >"$log" 2>&1 || status=$?
grep -E '^hpb_tb: ' "$log" || true

# The run must end by the bench's own verdict, having read the case
if [ $status -ne 0 ]; then
    tail -20 "$log"
    echo "frozen_run: the simulation ended with status $status"
    exit 1
fi
if grep -qE '%Error|%Fatal|Assertion failed|cannot open' "$log"; then
    grep -m 5 -E '%Error|%Fatal|Assertion failed|cannot open' "$log"
    echo "frozen_run: the run stopped on an error, not on a readout beat"
    exit 1
fi
grep -qE '^hpb_tb: directed cases: [1-9][0-9]* port cycles, [1-9][0-9]* beats$' "$log" || \
    { tail -20 "$log"; echo "frozen_run: the case was not read"; exit 1; }
if grep -qx 'BENCH PASS' "$log" || ! grep -qx 'BENCH FAIL' "$log"; then
    tail -20 "$log"
    echo "frozen_run: the frozen RTL did not fail the case"
    exit 1
fi

# Every mismatch must be a readout beat against the case file
first=$(grep -m 1 '^MISMATCH ' "$log" || true)
others=$(grep '^MISMATCH ' "$log" | grep -vE ': directed: beat [0-9]+ expected last [01] data [0-9a-f]{16}, seen last [01] data [0-9a-f]{16}$' || true)
[ -n "$first" ] || { tail -20 "$log"; echo "frozen_run: no mismatch was printed"; exit 1; }
if [ -n "$others" ]; then
    echo "$others" | head -5
    echo "frozen_run: the run failed on something other than a readout beat"
    exit 1
fi

# ================================================================== first mismatch

echo "$first"
beat=$(echo "$first" | sed -E 's/.*directed: beat ([0-9]+) .*/\1/')
python3 - "$beat" "$cases.out.hex" <<'EOF'
import sys

VIEW_ORDER = (0, 4, 8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15)
beat = int(sys.argv[1])
frame, within = divmod(beat, 16 * 130 + 6)
view, place = divmod(within, 130)
if within >= 16 * 130:
    where = "trailer beat %d" % (within - 16 * 130)
elif place == 0:
    where = "view %d header" % VIEW_ORDER[view]
elif place == 129:
    where = "view %d status" % VIEW_ORDER[view]
else:
    t_bin, column = divmod(place - 1, 8)
    where = "view %d data beat, t bin %d, u bins %d to %d" % (VIEW_ORDER[view], t_bin, 4 * column, 4 * column + 3)
print("frozen_run: beat %d of %s is in frame %d, %s" % (beat, sys.argv[2], frame, where))
EOF
echo "frozen_run: $(grep -c '^MISMATCH ' "$log") mismatching beats before the bench stopped"
echo "frozen_run: the frozen RTL fails the unmeasured TOF case, as expected"
