#!/bin/sh
# Builds and runs the core unit testbenches with Verilator: run.sh [stepper|compositor|load_writer|core [case...]]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${CORE_WORK:-$root/build/core/sim}
rtl=$root/rtl
mkdir -p "$work"

build() {
  top=$1
  shift
  mkdir -p "$work/$top"
  verilator --binary --timing -j 4 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -Mdir "$work/$top" \
    "$rtl/common/rme_pkg.sv" "$rtl/common/clock_gate.sv" "$rtl/models/ICGx1_ASAP7_75t_R.v" \
    "$@" "$root/tests/unit/core/$top.sv" > "$work/$top/build.log" 2>&1 || { cat "$work/$top/build.log"; exit 1; }
}

units=${1:-all}
[ $# -gt 0 ] && shift

if [ "$units" = all ] || [ "$units" = stepper ]; then
  build tb_stepper "$rtl/common/sram_64x256.sv" "$rtl/common/sram_256x128.sv" "$rtl/models/fakeram7_64x256.v" \
    "$rtl/models/fakeram_256x128.v" "$rtl/core/rme_link_fifo.sv" "$rtl/core/rme_step_pick.sv" "$rtl/core/rme_stepper.sv"
  "$work/tb_stepper/Vtb_stepper" +verilator+rand+reset+2
  for name in basic zero retire workload; do
    "$work/tb_stepper/Vtb_stepper" +case="$root/tests/cases/$name"
  done
fi

if [ "$units" = all ] || [ "$units" = compositor ]; then
  build tb_compositor "$rtl/common/regfile_64x64.sv" "$rtl/models/fakeregfile_64x64.v" "$rtl/core/rme_link_fifo.sv" \
    "$rtl/core/rme_compositor.sv"
  "$work/tb_compositor/Vtb_compositor" +verilator+rand+reset+2
fi

if [ "$units" = all ] || [ "$units" = load_writer ]; then
  build tb_load_writer "$rtl/core/rme_load_writer.sv"
  "$work/tb_load_writer/Vtb_load_writer"
fi

if [ "$units" = all ] || [ "$units" = core ]; then
  build tb_rme_core $(ls "$rtl"/common/*.sv | grep -v rme_pkg) $(ls "$rtl"/models/*.v | grep -v ICGx1) "$rtl"/core/*.sv
  cases=${*:-"basic zero retire swap occ_reload workload"}
  for name in $cases; do
    "$work/tb_rme_core/Vtb_rme_core" +case="$name" +root="$root" +verilator+rand+reset+2 +verilator+seed+7
  done
fi
