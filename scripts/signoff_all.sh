#!/usr/bin/env bash
# Build every level to GDS from the checkout, run the sign-off command on each level and the project's own
# checks on the routed databases, and list each result. Every step runs, whatever an earlier one gave.
set -u
cd "$(dirname "$0")/.."
log_dir=build/signoff_logs
mkdir -p $log_dir
results=()
failed=0

# List a finished step with its verdict
record() {
  local name=$1
  local status=$2
  local start=$3
  local log=$log_dir/$name.log
  local verdict
  # The sign-off command's last line names the level after its verdict; the own checks end on a bare verdict
  verdict=$(grep -E "^(SIGNOFF [A-Z]+ [a-z_]+|[A-Z_ ]+( [a-z_]+)? (PASS|FAIL|OPEN))($|[ :])" "$log" | tail -n 1 | cut -d: -f1)
  [ -n "$verdict" ] || verdict="no verdict line"
  if [ $status -ne 0 ]; then
    failed=$((failed + 1))
    verdict="$verdict (exit $status)"
  fi
  results+=("$name: $verdict, $((SECONDS - start)) s, log $log")
  echo "[signoff] $name: $verdict"
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "[signoff] $name: started"
  "$@" >"$log_dir/$name.log" 2>&1
  record "$name" $? $start
}

# Start a step in the background, and list it once it has ended
step_background() {
  local name=$1
  shift
  background_start[$name]=$SECONDS
  echo "[signoff] $name: started in the background"
  ( "$@" >"$log_dir/$name.log" 2>&1; echo $? >"$log_dir/$name.status" ) &
  background_pid[$name]=$!
}

step_wait() {
  local name=$1
  wait ${background_pid[$name]}
  record "$name" "$(cat "$log_dir/$name.status" 2>/dev/null || echo 1)" ${background_start[$name]}
}
declare -A background_start background_pid

# Run two steps side by side, each given as a name and a command line
step_pair() {
  local start=$SECONDS
  echo "[signoff] $1: started"
  ( $2 >"$log_dir/$1.log" 2>&1; echo $? >"$log_dir/$1.status" ) &
  local first=$!
  step "$3" $4
  wait $first
  record "$1" "$(cat "$log_dir/$1.status" 2>/dev/null || echo 1)" $start
}

# Layouts of both levels, with the tile's views for the top, and release 1.2's change on the routed top
step build make --no-print-directory occ_tile-views nara_occ-finish nara_occ_eco-finish
if [ $failed -ne 0 ]; then
  echo "[signoff] the layouts could not be built, see $log_dir/build.log"
  exit 1
fi

# Hand-off views of release 1.2 from its routed top, and their check against the layout, flat timing and
# release 1.1's abstract, beside the sign-off runs, since they read only the routed databases
step_background handoff sh -c 'make --no-print-directory handoff HANDOFF_LEVEL=nara_occ_eco && \
  make --no-print-directory check-handoff HANDOFF_LEVEL=nara_occ_eco'

# The project's own checks that read only the routed databases, beside the sign-off runs: release 1.1's, then
# release 1.2's, with its clock arrivals against release 1.1's after placement (both on placement estimates) and
# after routing, and against run r13's range at SS
own_checks() {
  results=()
  failed=0
  step scan-occ_tile make --no-print-directory check-scan-occ_tile SCAN_STAGE=6_final
  step scan-nara_occ make --no-print-directory check-scan-nara_occ SCAN_STAGE=6_final
  step vt-occ_tile make --no-print-directory check-vt LEVEL=occ_tile STAGE=6_final
  step vt-nara_occ make --no-print-directory check-vt LEVEL=nara_occ STAGE=6_final
  step clock-tree make --no-print-directory check-clock-tree
  step register-columns env DATABASE=build/occ_tile/6_final.odb make --no-print-directory occ_tile-register-check
  step xprop make --no-print-directory check-xprop
  step evict-binds make --no-print-directory check-evict-binds-nara_occ
  step scan-nara_occ_eco make --no-print-directory check-scan-nara_occ_eco SCAN_STAGE=6_final
  step vt-nara_occ_eco make --no-print-directory check-vt LEVEL=nara_occ_eco STAGE=6_final
  step clock-tree-nara_occ_eco make --no-print-directory check-clock-tree TOP_LEVEL=nara_occ_eco
  step clock-tree-start make --no-print-directory check-clock-tree TOP_DATABASE=build/nara_occ/5_2_eco.odb TOP_ESTIMATE=1
  step clock-tree-eco-placed make --no-print-directory check-clock-tree TOP_LEVEL=nara_occ_eco \
    TOP_DATABASE=build/nara_occ_eco/4_eco_place.odb TOP_ESTIMATE=1
  step clock-range-placed make --no-print-directory check-clock-range \
    CLOCK_RANGE_RELEASED=build/checks/clock_tree/nara_occ/5_2_eco_estimated/arrivals.tsv \
    CLOCK_RANGE_CHANGED=build/checks/clock_tree/nara_occ_eco/4_eco_place_estimated/arrivals.tsv
  step clock-range-routed make --no-print-directory check-clock-range \
    CLOCK_RANGE_RELEASED=build/checks/clock_tree/nara_occ/6_final/arrivals.tsv \
    CLOCK_RANGE_CHANGED=build/checks/clock_tree/nara_occ_eco/6_final/arrivals.tsv
  step clock-range-r13 make --no-print-directory check-clock-range CLOCK_RANGE_PS="481.4 576.1" \
    CLOCK_RANGE_RELEASED=build/checks/clock_tree/nara_occ/6_final/arrivals.tsv \
    CLOCK_RANGE_CHANGED=build/checks/clock_tree/nara_occ_eco/6_final/arrivals.tsv
  step xprop-nara_occ_eco make --no-print-directory check-xprop TOP_LEVEL=nara_occ_eco
  step evict-binds-nara_occ_eco make --no-print-directory check-evict-binds-nara_occ_eco
  step picture-nara_occ_eco make --no-print-directory nara_occ_eco-picture
  printf '%s\n' "${results[@]}" >$log_dir/own_checks.results
  echo $failed >$log_dir/own_checks.failed
}
own_checks >$log_dir/own_checks.out 2>&1 &
own_checks_pid=$!

# The sign-off command, the tile first, since the tops' levels checks read the tile's run; the two tops side by side
step signoff-occ_tile signoff run signoff/occ_tile.toml
# A configuration with no figures in runs/signoff.csv yet records its first run's, which the record check of
# every later run is held to; commit the file afterwards
record_first() {
  grep -q "^$1," runs/signoff.csv || echo --record
}
step_pair signoff-nara_occ "signoff run signoff/nara_occ.toml $(record_first nara_occ)" \
  signoff-nara_occ_eco "signoff run signoff/nara_occ_eco.toml $(record_first nara_occ_eco)"

# Flat timing of both tops, and hold from scan_en at the ring clock's scan pins, on the netlists and parasitics
# that their sign-off runs wrote
step flat-timing make --no-print-directory check-flat-timing
step flat-timing-nara_occ_eco make --no-print-directory check-flat-timing TOP_LEVEL=nara_occ_eco
step shift-enable-hold make --no-print-directory check-shift-enable-hold
step shift-enable-hold-nara_occ_eco make --no-print-directory check-shift-enable-hold TOP_LEVEL=nara_occ_eco

# Gather the checks that ran beside
wait $own_checks_pid
cat $log_dir/own_checks.out
if [ -f $log_dir/own_checks.results ]; then
  mapfile -t own_results <$log_dir/own_checks.results
  results+=("${own_results[@]}")
  failed=$((failed + $(cat $log_dir/own_checks.failed)))
else
  results+=("own checks: no results, see $log_dir/own_checks.out")
  failed=$((failed + 1))
fi
step_wait handoff

echo
printf '%s\n' "${results[@]}"
echo "$failed of ${#results[@]} steps failed"
[ $failed -eq 0 ]
