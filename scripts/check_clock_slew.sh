#!/bin/bash
# ----------------------------------------------------------------------
# check_clock_slew.sh  Clock tree slew at every corner and mode
# ----------------------------------------------------------------------
# Usage: scripts/check_clock_slew.sh, with DESIGN, CHECK_DB, CHECK_SPEF,
# CHECK_CORNERS, CHECK_MODES and CHECK_OUT in the environment beside the
# flow's settings. One openroad session for each corner and mode.

failures=0
mkdir -p "$CHECK_OUT"
for corner in $CHECK_CORNERS; do
  for mode in $CHECK_MODES; do
    log=$CHECK_OUT/clock_slew_${mode}_$corner.log
    env CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_SDC=constraints/${CHECK_SDC_STEM:-$DESIGN}_$mode.sdc OUT=$CHECK_OUT \
      timeout 1800 openroad -no_init -threads 2 -exit scripts/check_clock_slew.tcl > "$log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL|NOTE|  over)' "$log"
    if ! grep -q '^SESSION' "$log"; then
      echo "FAIL session/$mode/$corner: openroad stopped (status $status), log $log"
      status=1
    fi
    [ $status -ne 0 ] && failures=$((failures + 1))
  done
done

if [ $failures -ne 0 ]; then
  echo "CHECK FAIL: $failures sessions"
  exit 1
fi
echo "CHECK PASS"
