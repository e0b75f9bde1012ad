#!/bin/sh
# ============================================================================
# check_clock_tree.sh : clk insertion and skew at SS and FF
# ============================================================================

# Usage: sh scripts/check_clock_tree.sh DATABASE [SLOW_SPEF FAST_SPEF]
# Without SPEF files the parasitics are estimated from the placement.

set -u
if [ $# -ne 1 ] && [ $# -ne 3 ]; then
  echo "usage: check_clock_tree.sh DATABASE [SLOW_SPEF FAST_SPEF]" >&2
  exit 2
fi
database=$1
script=$(dirname "$0")/check_clock_tree.tcl
logs=${MRT_BUILD_DIR:-build/mrt}/logs
mkdir -p "$logs"
status=0

# ---------------------------------------------------------------- corners, one session each
for corner in slow fast; do
  spef=
  if [ $# -eq 3 ]; then
    if [ $corner = slow ]; then spef=$2; else spef=$3; fi
  fi
  log=$logs/clock_tree_$corner.log
  MRT_CLOCK_CORNER=$corner MRT_CLOCK_DB=$database MRT_CLOCK_SPEF=$spef \
    timeout "${MRT_TIMEOUT:-3600}" openroad -no_init -no_splash -exit "$script" > "$log" 2>&1
  result=$?
  if [ $result -eq 0 ] && grep -q "^PASS: check_clock_tree $corner\$" "$log"; then
    echo "PASS: clock tree at $corner"
  else
    grep '^FAIL: ' "$log" || tail -20 "$log"
    echo "FAIL: clock tree at $corner, status $result, log in $log"
    status=1
  fi
done

exit $status
