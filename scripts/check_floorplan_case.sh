#!/usr/bin/env bash
set -u

# BAD LAYOUT
# The case breaks one rule of each kind, and the check must name every one of them.
case_dir=tests/cases/floorplan_bad
run_check=${RUN_CHECK:-openroad -no_splash -exit}
report=$(env LEVEL=srg_slice PLACED_DEF=$case_dir/srg_slice.def SCAN_CHAINS=$case_dir/scan_chains.txt \
  SETTINGS=$case_dir/settings.tcl PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} \
  $run_check scripts/check_floorplan.tcl 2>&1)
status=$?

# VERDICT
missed=0
for check in utilization halos orientation pin_sides layers chain_ports chain_structure; do
  if ! grep -q "^FAIL $check:" <<< "$report"; then
    echo "floorplan case: the check did not fail on $check"
    missed=1
  fi
done
if [ $status -ne 1 ]; then
  echo "floorplan case: the check exited with $status, not 1"
  missed=1
fi
grep -E '^(PASS|FAIL) ' <<< "$report"
if [ $missed -ne 0 ]; then
  exit 1
fi
echo "floorplan case: failed as expected"
