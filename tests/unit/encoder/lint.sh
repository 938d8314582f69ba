#!/bin/sh
# Lints the encoder and its submodules with every Verilator warning enabled.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
verilator --lint-only -Wall --top-module rme_encoder \
  "$root/tests/unit/encoder/lint.vlt" \
  "$root/rtl/common/rme_pkg.sv" \
  "$root/rtl/models/fakeram_256x128.v" "$root/rtl/models/ICGx1_ASAP7_75t_R.v" \
  "$root/rtl/common/sram_256x128.sv" "$root/rtl/common/clock_gate.sv" \
  "$root/rtl/core/rme_enc_fp16.sv" "$root/rtl/core/rme_enc_index.sv" \
  "$root/rtl/core/rme_enc_port.sv" "$root/rtl/core/rme_enc_arbiter.sv" \
  "$root/rtl/core/rme_enc_bank.sv" "$root/rtl/core/rme_enc_lane.sv" \
  "$root/rtl/core/rme_encoder.sv"
