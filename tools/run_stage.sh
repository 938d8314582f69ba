#!/bin/bash
# Runs one place-and-route stage of a level with the router (laypnr), the
# pictures and the floorplan check with OpenROAD from the DEF, or the GDS
# merge with KLayout. Usage: tools/run_stage.sh LEVEL STAGE
set -euo pipefail

level=$1
stage=$2
root=$(cd "$(dirname "$0")/.." && pwd)
case $level in
  rme_core) dir=core ;;
  rme_top) dir=top ;;
  *) echo "unknown level $level" >&2; exit 2 ;;
esac

script=""
for candidate in "$root/flow/common/$stage.sh" "$root/flow/$stage.tcl" "$root/flow/$dir/$stage.tcl" "$root/flow/common/$stage.tcl" "$root/flow/scan/$stage.tcl"; do
  if [ -f "$candidate" ]; then
    script=$candidate
    break
  fi
done
if [ -z "$script" ]; then
  echo "no script for stage $stage of $level" >&2
  exit 2
fi

export PNR_LEVEL=$level PNR_STAGE=$stage
export PNR_BUILD=${PNR_BUILD:-$root/build}
export PNR_THREADS=${PNR_THREADS:-8}
# the router's own commands that the routing stages call
export PNR_ROUTE_HOOKS=${PNR_ROUTE_HOOKS:-$root/tools/route_hooks.tcl}
logs=$PNR_BUILD/$level/pnr/logs
mkdir -p "$logs"
log=$logs/$stage${PNR_CORNER:+_$PNR_CORNER}${PNR_MODE:+_$PNR_MODE}.log
cd "$root"

start=$(date +%s)
if [ "${script##*.}" = sh ]; then
  "$script" "$level" >"$log" 2>&1 || status=$?
elif [ "$stage" = image ] || [ "$stage" = image_routed ] || [ "$stage" = check_floorplan ]; then
  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads "$PNR_THREADS" "$script" >"$log" 2>&1 || status=$?
else
  laypnr -exit "$script" >"$log" 2>&1 || status=$?
fi
status=${status:-0}
echo "$level $stage: exit $status, $(( $(date +%s) - start )) s, log $log"
if [ "$status" -ne 0 ]; then
  tail -20 "$log" >&2
fi
exit "$status"
