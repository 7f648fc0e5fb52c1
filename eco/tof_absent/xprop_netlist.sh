#!/usr/bin/env bash
# ------------------------------------------------------------------
# xprop_netlist.sh
# Four-state reset check on the final netlists
# ------------------------------------------------------------------

set -eo pipefail

usage="usage: xprop_netlist.sh OUT PART_NETLIST TOP_NETLIST [PLUSARGS...]"
out=$1
part_netlist=$2
top_netlist=$3
[ -n "$out" ] && [ -n "$part_netlist" ] && [ -n "$top_netlist" ] || { echo "$usage"; exit 1; }
shift 3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

for tool in yosys iverilog vvp; do
    command -v $tool >/dev/null || { echo "xprop netlist: $tool not found"; exit 1; }
done
for file in "$part_netlist" "$top_netlist" "$liberty"; do
    [ -s "$file" ] || { echo "xprop netlist: $file missing"; exit 1; }
done
mkdir -p "$out"

# ================================================================== cell models

# Liberty gives every cell but the clock gate, whose model is the scan
# bench's own.
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $liberty; write_verilog -noattr $out/cells.v" \
    >"$out/cells.log" 2>&1 || { cat "$out/cells.log"; echo "xprop netlist: cell models failed"; exit 1; }
if grep -q '^module sg13g2_slgcp_1\b' "$out/cells.v"; then
    echo "xprop netlist: Liberty now models sg13g2_slgcp_1, drop the own model"
    exit 1
fi

# ================================================================== build

iverilog -g2012 -DFUNCTIONAL -s xprop_tb -s xprop_outputs -o "$out/xprop.vvp" \
    "$root/tests/xprop/xprop_tb.sv" "$here/xprop_outputs.sv" "$root/tests/scan/sg13g2_slgcp_1.v" "$out/cells.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$part_netlist" "$top_netlist" >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "xprop netlist: build failed"; exit 1; }

# ================================================================== run

# The bench's own verdict counts scan_out, so the netlist is judged by the
# monitor's, and the bench's scan_out lines are left out of the listing.
status=0
vvp -n "$out/xprop.vvp" "$@" >"$out/sim.log" 2>&1 || status=$?
grep -vE '^(VCD|.*\$finish called)|  scan_out unknown at ' "$out/sim.log" || true
if [ $status -ne 0 ] || ! grep -q '^XPROP CONTROL PASS$' "$out/sim.log"; then
    echo "xprop netlist: FAIL, see $out/sim.log"
    exit 1
fi
echo "xprop netlist: PASS"
