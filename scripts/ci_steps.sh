#!/usr/bin/env bash
# CI step runner
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
# The top is placed on the placed tile's abstract, since the routed tile's views take most of an hour
export TILE_VIEW_STAGE=abstract
rm -f build/ci/*.rc
passed=0
failed=0
failures=()

# Run one make target with its own log
run_step() {
  local name=$1
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "[ci] $name: started"
  if make --no-print-directory "$name" >"$log" 2>&1; then
    echo "[ci] $name: passed in $((SECONDS - start)) s"
    return 0
  fi
  echo "[ci] $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
  tail -n 40 "$log"
  return 1
}

# Count a finished step
count() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$1")
  fi
}

# Run the function checks beside the flow, since neither waits for the other
function_steps=(function-occ_tile function-nara_occ function-nara_occ_eco check-evict-binds-nara_occ check-evict-binds-nara_occ_eco)
flow_steps=(model-check model-check-nara_occ_eco check-xprop check-xprop-nara_occ_eco ci-flow early-occ_tile ci-floorplan early-nara_occ check-scan-occ_tile check-scan-nara_occ)

(
  for step in "${function_steps[@]}"; do
    run_step "$step"
    echo $? >"build/ci/$step.rc"
  done
) &
function_lane=$!

for step in "${flow_steps[@]}"; do
  run_step "$step"
  count "$step" $?
done

wait $function_lane
for step in "${function_steps[@]}"; do
  if [ -f "build/ci/$step.rc" ]; then
    count "$step" "$(cat "build/ci/$step.rc")"
  else
    count "$step" 1
  fi
done

if [ ${#failures[@]} -gt 0 ]; then
  echo "[ci] failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
