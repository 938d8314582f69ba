#!/bin/sh
# Counts the encoder's generic cells with Yosys, with the SRAM wrapper and the ICG cell as black boxes.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${ENC_WORK:-$root/build/enc/cells}
mkdir -p "$work"
cat > "$work/boxes.sv" <<'BOXES'
(* blackbox *)
module sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
BOXES
TMPDIR=/tmp yosys -q -l "$work/yosys.log" -p "read_slang $root/rtl/common/rme_pkg.sv $work/boxes.sv \
  $root/rtl/common/clock_gate.sv $root/rtl/core/rme_enc_fp16.sv $root/rtl/core/rme_enc_index.sv \
  $root/rtl/core/rme_enc_port.sv $root/rtl/core/rme_enc_arbiter.sv $root/rtl/core/rme_enc_bank.sv \
  $root/rtl/core/rme_enc_lane.sv $root/rtl/core/rme_encoder.sv --top rme_encoder; \
  synth -top rme_encoder; tee -o $work/stat.txt stat" > /dev/null
grep -E "cells|DFF|ICG|sram" "$work/stat.txt"
