#!/bin/bash
# Pad study for the top's M4.W.3 markers on the memories' supply vias, on a
# routed core: the bars and vias from the database (place-and-route tool),
# then the kit's deck on two windows of the core's GDS for each pad kind.
# Usage: tools/pad_study/run.sh BUILD OUT_DIR
set -euo pipefail
build=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
PNR_BUILD=$build PNR_LEVEL=rme_core PAD_STUDY_DB=$build/rme_core/pnr/19_route_repair.odb \
  PAD_STUDY_OUT=$out/shapes.txt laypnr -exit "$here/shapes.tcl" > "$out/shapes.log" 2>&1
"${PYTHON_EXE:-python3}" "$here/windows.py" "$build/rme_core/pnr/final.gds" "$out/shapes.txt" "$out" \
  "$FLOW_HOME/platforms/asap7/drc/asap7.lydrc"
