#!/bin/sh
# Builds and runs the encoder unit testbench with Verilator; extra arguments go to the simulation.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${ENC_WORK:-$root/build/enc/sim}
mkdir -p "$work"
verilator --binary --timing --assert -j 4 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_rme_encoder -Mdir "$work" \
  "$root/rtl/common/rme_pkg.sv" \
  "$root/rtl/models/fakeram_256x128.v" "$root/rtl/models/ICGx1_ASAP7_75t_R.v" \
  "$root/rtl/common/sram_256x128.sv" "$root/rtl/common/clock_gate.sv" \
  "$root/rtl/core/rme_enc_fp16.sv" "$root/rtl/core/rme_enc_index.sv" \
  "$root/rtl/core/rme_enc_port.sv" "$root/rtl/core/rme_enc_arbiter.sv" \
  "$root/rtl/core/rme_enc_bank.sv" "$root/rtl/core/rme_enc_lane.sv" \
  "$root/rtl/core/rme_encoder.sv" \
  "$root/tests/unit/encoder/tb_rme_encoder.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }
"$work/Vtb_rme_encoder" "$@"
