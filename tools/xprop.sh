#!/bin/bash
# Four-state start of rme_top in poppy. Usage: tools/xprop.sh [OUT_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/checks/xprop}
mkdir -p "$out"
cd "$root"

# RTL, models and bench; XPROP_REPLACE="FILE=COPY ..." swaps in edited copies
python3 - "$out/files.f" "${XPROP_REPLACE:-}" <<'PY'
import glob, json, os, sys
design = json.load(open("design.json"))
files = design["files"] + sorted(glob.glob("rtl/models/*.v")) + ["tests/xprop/xprop_tb.sv"]
for pair in sys.argv[2].split():
    original, copy = pair.split("=")
    if original not in files or not os.path.exists(copy):
        sys.exit(f"FAIL: cannot replace {original} by {copy}")
    files[files.index(original)] = copy
open(sys.argv[1], "w").write("\n".join(files) + "\n")
PY

status=0
poppy sim -f "$out/files.f" --top xprop_tb > "$out/xprop.log" 2>&1 || status=$?
grep -E "^xprop:|PASS|FAIL|ERROR|Error" "$out/xprop.log" | head -30
if [ "$status" -ne 0 ] || ! grep -q "^PASS: no control output unknown after reset" "$out/xprop.log"; then
  echo "FAIL: four-state start of rme_top (exit $status); log in $out/xprop.log"
  exit 1
fi
