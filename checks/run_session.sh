#!/bin/bash
# One timing session of the own checks: SCRIPT LEVEL MODE CORNER
set -uo pipefail

script=$1
level=$2
mode=$3
corner=$4
root=$(cd "$(dirname "$0")/.." && pwd)
out=${CHECKS_DIR:-$root/build/checks}/$script
mkdir -p "$out"
log=$out/$level.$mode.$corner.log

export CHECK_MODE=$mode CHECK_CORNER=$corner
unset CHECK_DEF CHECK_NETLISTS CHECK_TOP CHECK_BLOCK_LEFS CHECK_BLOCK_LIBS CHECK_REFERENCE_SDC
# the flat level is the top with the four cores linked in
case $level in
  rme_core)
    export CHECK_DEF=$FINAL_CORE_DEF CHECK_PARASITICS=$FINAL_CORE_SPEF
    export CHECK_SDC=constraints/rme_core.$mode.sdc
    ;;
  rme_top)
    export CHECK_DEF=$FINAL_TOP_DEF CHECK_PARASITICS=$FINAL_TOP_SPEF
    export CHECK_SDC=constraints/rme_top.$mode.sdc
    export CHECK_BLOCK_LEFS=$FINAL_CORE_LEF CHECK_BLOCK_LIBS=$FINAL_CORE_LIBS
    ;;
  flat)
    export CHECK_NETLISTS="$FINAL_TOP_NETLIST $FINAL_CORE_NETLIST" CHECK_TOP=rme_top
    export CHECK_PARASITICS="$FINAL_TOP_SPEF u_core0=$FINAL_CORE_SPEF u_core1=$FINAL_CORE_SPEF u_core2=$FINAL_CORE_SPEF u_core3=$FINAL_CORE_SPEF"
    export CHECK_SDC=constraints/rme_top.$mode.sdc
    reference=${FINAL_TOP_SDC//%m/$mode}
    export CHECK_REFERENCE_SDC=${reference//%c/$corner}
    ;;
  *)
    echo "FAIL: unknown level $level"
    exit 1
    ;;
esac

# a DEF needs OpenROAD; netlists alone are timed in OpenSTA
cd "$root"
if [ -n "${CHECK_DEF:-}" ]; then
  command=(openroad -no_init -no_splash -exit -threads "${CHECK_THREADS:-2}" "checks/$script.tcl")
else
  command=(sta -no_splash -exit "checks/$script.tcl")
fi
/usr/bin/time -f "session: %e s, %M kB" "${command[@]}" > "$log" 2>&1
status=$?

# the session's own verdict, and a failure where it gave none
grep -E "^(over |skew |clock slew |flat timing |FAIL|PASS|session:|parasitics:)|VIOLATED" "$log" |
  awk '/^over |VIOLATED/ { if (++shown > 5) next } { print }' | sed "s/^/$level: /"
if [ "$status" -eq 0 ] && ! grep -q "^PASS" "$log"; then
  status=1
fi
if [ "$status" -ne 0 ]; then
  grep -q "^FAIL" "$log" || { tail -5 "$log"; echo "$level: FAIL: $script $mode $corner ended with status $status without a verdict"; }
  echo "$level: log in $log"
fi
exit "$status"
