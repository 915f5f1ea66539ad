#!/usr/bin/env bash
set -uo pipefail

name=$1
log_dir=$2
shift 2

# INPUTS
for file in "$@"; do
  if [[ $file == *.v || $file == *.sv ]] && [ ! -f "$file" ]; then
    echo "reset-sim $name: FAIL, $file is missing"
    exit 1
  fi
done

# RUN
mkdir -p "$log_dir"
log=$log_dir/$name.log
"$@" > "$log" 2>&1
status=$?

# VERDICT
# The bench prints its own PASS line; the exit status covers a failed compile or crash.
grep -E '^RESET SIM' "$log" | sed "s/^/$name: /" | head -30
if [ $status -ne 0 ] || ! grep -q '^RESET SIM PASS' "$log"; then
  echo "reset-sim $name: FAIL (exit status $status, log $log)"
  exit 1
fi
echo "reset-sim $name: PASS"
