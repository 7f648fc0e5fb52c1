#!/usr/bin/env bash
# ------------------------------------------------------------------
# load_shares.sh
# Register load shares at the workload, for one RTL
# ------------------------------------------------------------------
#
# load_shares.sh OUT SOURCE PART_SIGNOFF TOP_SIGNOFF [GROUP]
#
# SOURCE is a commit, whose design files and testbench are written into
# OUT/source, or 'work' for those of this checkout. The sign-off folders
# give each group's register power. GROUP, for the failure test, holds
# that group's first load condition low in the monitor.

set -eo pipefail

if [ $# -ne 4 ] && [ $# -ne 5 ]; then
    echo "usage: load_shares.sh OUT SOURCE PART_SIGNOFF TOP_SIGNOFF [GROUP]"
    exit 1
fi
out=$1
source=$2
part_signoff=$3
top_signoff=$4
spoil=${5:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/power
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() { echo "load_shares: $*"; exit 1; }

for tool in git yosys verilator make python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$part_signoff/power/instances.tsv" "$top_signoff/power/instances.tsv" \
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"; do
    [ -f "$file" ] || fail "missing $file"
done

# ================================================================== sources

rm -rf "$out"
mkdir -p "$out/source"
out=$(cd "$out" && pwd)
list() {
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$1"
}
if [ "$source" = work ]; then
    label="rtl/ of the checkout at $(git -C "$root" rev-parse --short HEAD)"
    git -C "$root" diff --quiet HEAD -- design.json $(list "$root/design.json") ||
        label="$label, with changes not committed"
    cp "$root/design.json" "$out/source/design.json"
    for file in $(list "$out/source/design.json"); do
        mkdir -p "$out/source/$(dirname "$file")"
        cp "$root/$file" "$out/source/$file"
    done
else
    commit=$(git -C "$root" rev-parse --verify -q "$source^{commit}") || fail "no commit $source"
    label="the RTL of commit ${commit:0:7}"
    git -C "$root" show "$commit:design.json" >"$out/source/design.json"
    for file in $(list "$out/source/design.json"); do
        mkdir -p "$out/source/$(dirname "$file")"
        git -C "$root" show "$commit:$file" >"$out/source/$file"
    done
fi
cd "$out/source"
read -r top bench period <<<"$(python3 -c 'import json; d = json.load(open("design.json"))
period = [c["period_ns"] for c in d["clocks"] if c["port"] == "clk_core"][0]
print(d["top"], d["bench"]["top"], period)')"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
tb=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# ================================================================== load conditions

# The clock-gating cell is read as a black box, so that a gated register's
# clock is traced to the gate's enables.
yosys -q -l "$out/yosys.log" -p "read_verilog -sv -lib $root/tests/scan/sg13g2_slgcp_1.v; \
    read_verilog -sv -noassert -DFUNCTIONAL $rtl; hierarchy -top $top; proc; write_json $out/hierarchy.json; \
    flatten; opt_clean; memory_collect; opt_dff; opt_clean; write_json $out/flat.json" >/dev/null ||
    fail "yosys failed, see $out/yosys.log"
monitor=$out/load_monitor_$(basename "$out").sv
python3 "$here/load_monitor.py" --json "$out/flat.json" --hierarchy "$out/hierarchy.json" --top "$top" \
    --source "$label" --monitor "$monitor" --groups "$out/groups.json"
if [ -n "$spoil" ]; then
    python3 "$root/tests/cases/spoil_load_monitor.py" --monitor "$monitor" --groups "$out/groups.json" --group "$spoil"
fi

# ================================================================== workload

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
    --top-module "$bench" -o bench --x-initial unique --x-assign unique \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$root/tests/scan/sg13g2_slgcp_1.v" $rtl $tb "$monitor" >"$out/verilate.log" 2>&1 ||
    fail "verilator failed, see $out/verilate.log"
make -s -C "$out/obj" -f "V$bench.mk" -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >"$out/compile.log" 2>&1 ||
    fail "the bench did not compile, see $out/compile.log"
"$out/obj/bench" +verilator+seed+1 +test=workload +period_ns="$period" >"$out/workload.log" 2>&1 ||
    fail "the workload run failed, see $out/workload.log"
grep -E '^(FIGURE|BENCH|hpb_tb:)' "$out/workload.log"

python3 "$here/load_table.py" --groups "$out/groups.json" --log "$out/workload.log" \
    --part-instances "$part_signoff/power/instances.tsv" --top-instances "$top_signoff/power/instances.tsv" \
    --out "$out/load_shares.txt" --rst "$out/load_shares.rst"
