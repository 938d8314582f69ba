#!/bin/sh
# Four-state reset check of rme_top with Icarus and an idle core model
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top/unit}/tb_rme_xcheck
mkdir -p "$BUILD"
iverilog -g2012 -o "$BUILD/tb.vvp" -s tb_rme_xcheck $ROOT/rtl/common/rme_pkg.sv $ROOT/rtl/common/clock_gate.sv \
  $ROOT/rtl/common/reset_sync.sv $ROOT/rtl/common/synchronizer.sv $ROOT/rtl/common/sram_256x128.sv \
  $ROOT/rtl/common/sram_256x64.sv $ROOT/rtl/models/ICGx1_ASAP7_75t_R.v $ROOT/rtl/models/INVx1_ASAP7_75t_R.v \
  $ROOT/rtl/models/AO22x1_ASAP7_75t_R.v $ROOT/rtl/models/fakeram_256x128.v \
  $ROOT/rtl/models/fakeram_256x64.v $ROOT/rtl/top/*.sv $ROOT/tests/unit/top/model_idle/rme_core.sv \
  $ROOT/tests/unit/top/tb_rme_xcheck.sv > "$BUILD/build.log" 2>&1 || { echo "FAIL tb_rme_xcheck (build)"; exit 1; }
vvp -n "$BUILD/tb.vvp" > "$BUILD/run.log" 2>&1
grep -E "^(INFO|ERROR)" "$BUILD/run.log" | head -20
if grep -q "^PASS tb_rme_xcheck" "$BUILD/run.log"; then
  echo "PASS tb_rme_xcheck"
else
  echo "FAIL tb_rme_xcheck (see $BUILD/run.log)"
  exit 1
fi
