#!/usr/bin/env bash
# ------------------------------------------------------------------
# stage.sh
# Run a flow stage when its inputs' content changes
# ------------------------------------------------------------------
#
# stage.sh OUTPUT LOG INPUT... -- COMMAND...

set -euo pipefail

output=$1
log=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
    inputs+=("$1")
    shift
done
if [[ $# -eq 0 ]]; then
    echo "stage.sh: no command after --" >&2
    exit 2
fi
shift

# Hash of the inputs' content and of the command line
for input in "${inputs[@]}"; do
    if [[ ! -f $input ]]; then
        echo "stage.sh: input $input is missing" >&2
        exit 1
    fi
done
hash=$( { printf '%s\n' "$*"; sha256sum "${inputs[@]}" | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1)
hash_file=$output.inputs.sha256

if [[ -f $output && -f $hash_file && $(cat "$hash_file") == "$hash" ]]; then
    echo "$(basename "$output"): inputs unchanged"
    exit 0
fi

mkdir -p "$(dirname "$output")" "$(dirname "$log")"
rm -f "$hash_file"
echo "$(basename "$output"): running, log in $log"
started=$SECONDS
if ! "$@" >"$log" 2>&1; then
    tail -n 30 "$log" >&2
    echo "stage.sh: $(basename "$output") failed, see $log" >&2
    exit 1
fi
if [[ ! -f $output ]]; then
    echo "stage.sh: $(basename "$output") was not written, see $log" >&2
    exit 1
fi
echo "$hash" >"$hash_file"
echo "$(basename "$output"): done in $((SECONDS - started)) s"
