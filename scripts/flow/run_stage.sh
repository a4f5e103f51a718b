#!/bin/bash
# Flow stage runner
set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: run_stage.sh LEVEL STAGE OUTPUT INPUT... -- COMMAND..." >&2
    exit 2
fi

level=$1
stage=$2
output=$3
shift 3
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ $# -eq 0 ]; then
    echo "run_stage: $level $stage has no command" >&2
    exit 2
fi
shift

# Hash the inputs' content and the command
for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
        echo "run_stage: $level $stage needs $input, which does not exist" >&2
        exit 1
    fi
done
digest=$( { for input in "${inputs[@]}"; do
              printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
            done
            printf 'command %s\n' "$*"; } | sha256sum | cut -d' ' -f1 )

stamps=build/$level/stamps
logs=build/$level/logs
mkdir -p "$stamps" "$logs"
stamp=$stamps/$stage.sha256

# Keep the output while no input's content has changed
# File dates say nothing here, because every checkout is laid anew.
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "$level $stage: inputs unchanged, keeping $output"
    exit 0
fi

# Run the stage and keep its log
rm -f "$stamp"
log=$logs/$stage.log
echo "$level $stage: running, log in $log"
start=$(date +%s)
if ! LEVEL=$level "$@" > "$log" 2>&1; then
    tail -n 30 "$log" >&2
    echo "$level $stage: FAILED after $(( $(date +%s) - start )) s, see $log" >&2
    exit 1
fi
if [ ! -f "$output" ]; then
    echo "$level $stage: FAILED, $output was not written, see $log" >&2
    exit 1
fi
echo "$digest" > "$stamp"
echo "$level $stage: done in $(( $(date +%s) - start )) s"
