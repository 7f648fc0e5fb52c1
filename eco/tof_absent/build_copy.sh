#!/usr/bin/env bash
# ------------------------------------------------------------------
# build_copy.sh
# Patched copy of the design, model, bench and cases
# ------------------------------------------------------------------

set -euo pipefail

usage="usage: build_copy.sh COPY (a folder under the project root)"
copy=${1:?$usage}
root=$(cd "$(dirname "$0")/../.." && pwd)
eco=eco/tof_absent
cd "$root"
case $copy in
    /*|..*|"") echo "$usage"; exit 1 ;;
esac
for tool in patch python3 cmp; do
    command -v $tool >/dev/null || { echo "build_copy: $tool not found"; exit 1; }
done
export PYTHONDONTWRITEBYTECODE=1

# ================================================================== frozen sources

rm -rf "$copy"
mkdir -p "$copy/rtl" "$copy/model" "$copy/tb" "$copy/tests/cases"
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    cp "$file" "$copy/$file"
done
cp model/hpb_model.py model/test_hpb_model.py model/gen_cases.py "$copy/model/"
cp tb/hpb_tb.sv tb/gating_tb.sv tb/gating_check.sv "$copy/tb/"

# ================================================================== patches

# No fuzz, so that a patch which no longer matches the frozen file fails
for patch in rtl model tb; do
    echo "build_copy: $eco/$patch.patch"
    patch -d "$copy" -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i "$root/$eco/$patch.patch"
done

# ================================================================== cases

python3 "$copy/model/gen_cases.py" "$copy/tests/cases"
for suffix in in.hex out.hex; do
    cmp "$copy/tests/cases/tof_absent.$suffix" "$eco/tof_absent.$suffix" || \
        { echo "build_copy: $eco/tof_absent.$suffix is not the patched generator's output (make eco-cases)"; exit 1; }
done

# The bench holds twelve runs at most, so the directed run sends the
# frozen directed case and then the unmeasured TOF case in one sequence,
# whose expected beats the patched model gives for the whole.
python3 - "$copy/model" "$copy/tests/cases" <<'END'
import sys
sys.path.insert(0, sys.argv[1])
import gen_cases
case = gen_cases.CASES["directed"]()
case.cycles += gen_cases.CASES["tof_absent"]().cycles
print("directed_tof_absent: %d input lines, %d output lines" % gen_cases.write_case(sys.argv[2], "directed_tof_absent", case))
END

# ================================================================== design

python3 "$eco/copy_design.py" design.json "$copy"
echo "build_copy: $copy/design.json"
