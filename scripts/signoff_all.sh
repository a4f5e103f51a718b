#!/usr/bin/env bash
# Build every level to GDS from the checkout, run the sign-off command on each level and the project's own
# checks on the routed databases, and list each result. Every step runs, whatever an earlier one gave.
set -u
cd "$(dirname "$0")/.."
log_dir=build/signoff_logs
mkdir -p $log_dir
results=()
failed=0

step() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  local start=$SECONDS
  echo "[signoff] $name: started"
  "$@" >"$log" 2>&1
  local status=$?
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

# Layouts of both levels, with the tile's views for the top
step build make --no-print-directory occ_tile-views nara_occ-finish
if [ $failed -ne 0 ]; then
  echo "[signoff] the layouts could not be built, see $log_dir/build.log"
  exit 1
fi

# The sign-off command, the tile first, since the top's levels check reads the tile's run
step signoff-occ_tile signoff run signoff/occ_tile.toml
step signoff-nara_occ signoff run signoff/nara_occ.toml

# The project's own checks on the routed databases
step scan-occ_tile make --no-print-directory check-scan-occ_tile SCAN_STAGE=6_final
step scan-nara_occ make --no-print-directory check-scan-nara_occ SCAN_STAGE=6_final
step vt-occ_tile make --no-print-directory check-vt LEVEL=occ_tile STAGE=6_final
step vt-nara_occ make --no-print-directory check-vt LEVEL=nara_occ STAGE=6_final
step clock-tree make --no-print-directory check-clock-tree
step flat-timing make --no-print-directory check-flat-timing
step register-columns env DATABASE=build/occ_tile/6_final.odb make --no-print-directory occ_tile-register-check
step xprop make --no-print-directory check-xprop

# Hand-off views from the routed databases, and their check against the layout and flat timing
step handoff make --no-print-directory handoff
step handoff-check make --no-print-directory check-handoff

echo
printf '%s\n' "${results[@]}"
echo "$failed of ${#results[@]} steps failed"
[ $failed -eq 0 ]
