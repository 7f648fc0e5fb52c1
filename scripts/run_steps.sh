#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_steps.sh
# Make targets in turn, for make signoff
# ------------------------------------------------------------------
#
# run_steps.sh RESULT RUN STEP... runs each step by make, even after one
# failed, and writes to RESULT the steps that failed and those whose
# failure signoff/pending lists as "own:STEP". It fails only if it cannot
# run or cannot write RESULT.

set -uo pipefail

result=${1:?usage: run_steps.sh RESULT RUN STEP...}
run=${2:?usage: run_steps.sh RESULT RUN STEP...}
shift 2
make=${MAKE:-make}

failed=""
listed=""
for step in "$@"; do
    started=$(date +%s)
    echo "==== $step, started $(date -u +%H:%M:%S)"
    if ! $make --no-print-directory "$step" HANDOFF_RUN="$run"; then
        if grep -qE "^own:$step[[:space:]]" signoff/pending; then
            listed="$listed $step"
        else
            failed="$failed $step"
        fi
    fi
    echo "==== $step, $(( $(date +%s) - started )) s"
done
printf 'failed:%s\nlisted:%s\n' "$failed" "$listed" >"$result" || exit 2
