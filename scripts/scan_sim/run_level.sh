#!/usr/bin/env bash
set -uo pipefail

# run_level.sh NAME WORK_DIR PARTS GENERATOR_OPTIONS... -- SIMULATOR_COMMAND...
name=$1
work_dir=$2
parts=$3
shift 3
generator_options=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  generator_options+=("$1")
  shift
done
shift

# CHAIN LIST AGAINST THE NETLIST
mkdir -p "$work_dir"
for file in "${generator_options[@]}"; do
  if [[ $file == */* ]] && [ ! -f "$file" ]; then
    echo "scan-sim $name: FAIL, $file is missing"
    exit 1
  fi
done
if ! python3 scripts/scan_sim/scan_chains.py "${generator_options[@]}" --output-dir "$work_dir" \
  > "$work_dir/$name.chains.log" 2>&1; then
  cat "$work_dir/$name.chains.log"
  echo "scan-sim $name: FAIL (chain list, log $work_dir/$name.chains.log)"
  exit 1
fi
sed "s/^/$name: /" "$work_dir/$name.chains.log"

# SIMULATION
# Parts run side by side, each in its own process, and a part that runs past the time
# limit fails rather than holding up the flow. A part that ignores the stop is killed a
# minute later.
declare -A jobs
for part in $parts; do
  (
    start=$SECONDS
    timeout --kill-after=60 "${SCAN_SIM_TIMEOUT:-1800}" "$@" +part=$part > "$work_dir/$name.$part.log" 2>&1
    status=$?
    echo "SCAN SIM run time $((SECONDS - start)) s" >> "$work_dir/$name.$part.log"
    exit $status
  ) &
  jobs[$part]=$!
done

# VERDICT
# The bench prints its own PASS line; the exit status covers a failed compile or crash.
failed=0
for part in $parts; do
  wait "${jobs[$part]}"
  status=$?
  log=$work_dir/$name.$part.log
  grep -E '^SCAN SIM' "$log" | grep -v -E '^SCAN SIM (shift pass|chain [0-9])' | sed "s/^/$name $part: /" | head -40
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "$name $part: stopped after ${SCAN_SIM_TIMEOUT:-1800} s"
  fi
  if [ $status -ne 0 ] || ! grep -q '^SCAN SIM PASS' "$log"; then
    echo "scan-sim $name $part: FAIL (exit status $status, log $log)"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  exit 1
fi
echo "scan-sim $name: PASS"
