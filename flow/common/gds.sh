#!/bin/bash
# Stream of a routed level: its final DEF merged with the cells' GDS by the
# platform's KLayout script. Usage: flow/common/gds.sh LEVEL
set -euo pipefail

level=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PNR_BUILD:-$root/build}
pnr=$build/$level/pnr
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

lefs=("$platform/lef/asap7_tech_1x_201209.lef")
gds=()
for tag in R L SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef")
  gds+=("$platform/gds/asap7sc7p5t_28_${tag}_220121a.gds")
done
case $level in
  rme_core) macros="fakeram_256x128 fakeram7_64x256 fakeregfile_64x64" ;;
  rme_top) macros="fakeram_256x128 fakeram_256x64" ;;
  *) echo "unknown level $level" >&2; exit 2 ;;
esac
for macro in $macros; do
  lefs+=("$platform/lef/$macro.lef")
done
if [ "$level" = rme_top ]; then
  lefs+=("${CORE_LEF:-$build/rme_core/views/rme_core.lef}")
  gds+=("${CORE_GDS:-$build/rme_core/pnr/final.gds}")
fi

# KLayout finds the LEFs relative to the DEF's folder
lyt=$pnr/klayout.lyt
entries=""
for lef in "${lefs[@]}"; do
  entries+="<lef-files>$(realpath --relative-to="$pnr" "$lef")</lef-files>"
done
sed "s|<lef-files>.*</lef-files>|$entries|" "$platform/KLayout/asap7.lyt" > "$lyt"

# At the top, the DEF's own vias are renamed for the stream, and the core's
# cells are read last over the merge, so that the core stays drawn as in its
# own GDS (flow/common/gds_merge.py).
merge=$(dirname "$0")/gds_merge.py
python=${PYTHON_EXE:-python3}
def=$pnr/final.def
if [ "$level" = rme_top ]; then
  def=$pnr/final.stream.def
  "$python" "$merge" vias "$pnr/final.def" "$def" _top
fi

# The kit's SRAMs have no layout, so their cells may stay empty.
cd "$pnr"
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
  -rd design_name="$level" -rd in_def="$def" -rd in_files="${gds[*]}" \
  -rd seal_file="" -rd out_file="$pnr/final.gds" -rd tech_file="$lyt" -rd layer_map="" \
  -r "${FLOW_HOME:-/opt/orfs/flow}/util/def2stream.py"
if [ "$level" = rme_top ]; then
  "$python" "$merge" overwrite "$pnr/final.gds" "${CORE_GDS:-$build/rme_core/pnr/final.gds}" "$pnr/final.merged.gds"
  mv "$pnr/final.merged.gds" "$pnr/final.gds"
  rm -f "$def"
fi
