#!/usr/bin/env bash
# Flat timing of the fabric in every mode and corner
set -uo pipefail
out=$1
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.txt

# Start one session for each mode and corner. In the file names, {mode}
# stands for the mode and {corner} for the corner's tag (SS or FF), so that
# sign-off's extraction of each corner can be read as well as the flow's.
declare -A tags=([slow]=SS [fast]=FF)
runs=()
pids=()
for mode in $FLAT_MODES; do
  for corner in slow fast; do
    run=${mode}_${corner}
    runs+=("$run")
    echo "flat_timing: starting $mode mode at the $corner corner"
    FLAT_MODE=$mode FLAT_CORNER=$corner \
      FLAT_MODE_SDC=${FLAT_MODE_SDC//\{mode\}/$mode} FLAT_TILE_SDC=${FLAT_TILE_SDC//\{mode\}/$mode} \
      FLAT_TOP_SPEF=${FLAT_TOP_SPEF//\{corner\}/${tags[$corner]}} \
      FLAT_TILE_SPEF=${FLAT_TILE_SPEF//\{corner\}/${tags[$corner]}} \
      FLAT_REPORT=$out/$run.txt \
      $FLAT_TOOL scripts/flat_timing.tcl > "$out/$run.log" 2>&1 &
    pids+=($!)
  done
done

# Collect each session's verdict, and any message that it was not meant to give
failed=0
for index in "${!runs[@]}"; do
  run=${runs[$index]}
  wait "${pids[$index]}"
  status=$?
  grep -E '^flat_timing: FAIL' "$out/$run.log"
  unexpected=$(grep -E '^\[(WARNING|ERROR|CRITICAL)|^Error' "$out/$run.log")
  for allowed in $FLAT_ALLOWED_MESSAGES; do
    unexpected=$(grep -v -F -- "$allowed" <<< "$unexpected")
  done
  if [ -n "$unexpected" ]; then
    echo "flat_timing: FAIL  $run gave messages that flat timing does not expect:"
    echo "$unexpected" | sort | uniq -c | head -n 20
    failed=1
  fi
  if [ $status -ne 0 ] || ! grep -q "^flat_timing: ${run/_//} passed" "$out/$run.log"; then
    echo "flat_timing: FAIL  $run (exit $status), see $out/$run.log"
    failed=1
  fi
done

# Summarise the sessions
{
  echo "Flat timing of the fabric, every tile copy from its own netlist"
  echo
  printf '%-6s %-6s %-6s %-14s %10s %10s\n' mode corner check "group or class" "WNS (ps)" "TNS (ps)"
  for run in "${runs[@]}"; do
    sed -n 's/^flat_timing: figure //p' "$out/$run.log" \
      | awk '{printf "%-6s %-6s %-6s %-14s %10s %10s\n", $1, $2, $3, $4, $5, $6}'
  done
} > "$out/summary.txt"
cat "$out/summary.txt"

if [ $failed -ne 0 ]; then
  echo "flat_timing: FAIL, reports in $out"
  exit 1
fi
echo "flat_timing: every mode and corner passed, reports in $out"
