#!/bin/sh
# ============================================================================
# check_all.sh : project checks of mrt, with their bad inputs
# ============================================================================

set -u
status=0

# Stage
# The placed database by default, the final one with 'final'.
stage=${1:-place}
case $stage in
  place) netlist=build/mrt/3_place.v; database=build/mrt/3_place.odb ;;
  final) netlist=build/mrt/6_final.v; database=build/mrt/6_final.odb ;;
  *)     echo "usage: check_all.sh [place|final]" >&2; exit 2 ;;
esac

pass() { echo "PASS: $1"; }
fail() { echo "FAIL: $1"; status=1; }

# ---------------------------------------------------------------- withdrawn shape
if tclsh scripts/check_withdrawn.tcl build/platform/asap7 build/mrt/1_synth.v $netlist; then
  pass "no withdrawn shape in the netlists and the platform copy"
else
  fail "withdrawn shape check"
fi
if tclsh scripts/check_withdrawn.tcl build/platform/asap7 tests/cases/withdrawn_netlist.v 2>&1 | grep -q 'withdrawn shape: tests/cases'; then
  pass "withdrawn shape check fails on tests/cases/withdrawn_netlist.v"
else
  fail "withdrawn shape check did not catch tests/cases/withdrawn_netlist.v"
fi

# ---------------------------------------------------------------- Vt mix
if python3 scripts/check_vt_mix.py $netlist; then
  pass "Vt mix of $netlist"
else
  fail "Vt mix of $netlist"
fi
if python3 scripts/check_vt_mix.py tests/cases/slvt_heavy.v 2>&1 | grep -q 'FAIL: check_vt_mix: SLVT'; then
  pass "Vt mix check fails on tests/cases/slvt_heavy.v"
else
  fail "Vt mix check did not catch tests/cases/slvt_heavy.v"
fi

# ---------------------------------------------------------------- floorplan and scan targets
if openroad -python -exit -no_splash scripts/check_floorplan.py -- --odb $database --start-odb build/mrt/2_floorplan.odb; then
  pass "floorplan and scan targets of $database"
else
  fail "floorplan and scan targets of $database"
fi
lefs="build/platform/asap7/lef/asap7_tech_1x_201209.lef build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef build/platform/asap7/lef/fakeram7_128x64.lef build/platform/asap7/lef/fakeram7_256x32.lef"
if openroad -python -exit -no_splash scripts/check_floorplan.py -- --def tests/cases/floorplan_bad.def --lef $lefs >/dev/null 2>&1; then
  fail "floorplan check passed tests/cases/floorplan_bad.def"
else
  pass "floorplan check fails on tests/cases/floorplan_bad.def"
fi

exit $status
