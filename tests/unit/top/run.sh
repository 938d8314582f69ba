#!/bin/sh
# Unit tests of the top's units: ./run.sh [testbench ...]
# tb_rme_top_core runs the top with the real cores and is only run when named.
# Builds with Verilator into $BUILD (default build/top/unit) and prints PASS or FAIL per testbench.
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top/unit}
TESTS=${*:-"tb_rme_ray_queue tb_rme_dispatch tb_rme_reorder tb_rme_control tb_rme_top"}
COMMON="$ROOT/rtl/common/rme_pkg.sv $ROOT/rtl/common/clock_gate.sv $ROOT/rtl/common/reset_sync.sv
  $ROOT/rtl/common/synchronizer.sv $ROOT/rtl/common/sram_256x128.sv $ROOT/rtl/common/sram_256x64.sv
  $ROOT/rtl/models/ICGx1_ASAP7_75t_R.v $ROOT/rtl/models/INVx1_ASAP7_75t_R.v $ROOT/rtl/models/AO22x1_ASAP7_75t_R.v
  $ROOT/rtl/models/fakeram_256x128.v $ROOT/rtl/models/fakeram_256x64.v"
status=0
for tb in $TESTS; do
  mkdir -p "$BUILD/$tb"
  # the top runs with a behavioural core from model/
  EXTRA=""
  if [ "$tb" = tb_rme_top ]; then
    EXTRA="$ROOT/tests/unit/top/model/rme_core.sv"
  fi
  if [ "$tb" = tb_rme_top_core ]; then
    EXTRA="$ROOT/rtl/common/sram_64x256.sv $ROOT/rtl/common/regfile_64x64.sv $ROOT/rtl/models/fakeram7_64x256.v
      $ROOT/rtl/models/fakeregfile_64x64.v $ROOT/rtl/core/*.sv"
  fi
  if ! verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$tb" \
      -Mdir "$BUILD/$tb" -o "$tb" $COMMON "$ROOT"/rtl/top/*.sv "$ROOT/tests/unit/top/$tb.sv" $EXTRA \
      > "$BUILD/$tb/build.log" 2>&1; then
    echo "FAIL $tb (build, see $BUILD/$tb/build.log)"
    status=1
    continue
  fi
  "$BUILD/$tb/$tb" +verilator+seed+${SEED:-1} +CASEDIR=$ROOT/tests/cases +CASES=${CASES:-} > "$BUILD/$tb/run.log" 2>&1
  grep -E "^(INFO|ERROR)" "$BUILD/$tb/run.log" | head -20
  if grep -q "^PASS $tb" "$BUILD/$tb/run.log"; then
    echo "PASS $tb"
  else
    echo "FAIL $tb (see $BUILD/$tb/run.log)"
    status=1
  fi
done
exit $status
