#!/bin/sh
# Lints rme_mlp and runs its unit testbench with Verilator and Icarus
set -e
cd "$(dirname "$0")/../../.."
out=build/mlp
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$out"

rtl="rtl/common/rme_pkg.sv rtl/common/clock_gate.sv rtl/common/sram_64x256.sv
  rtl/core/rme_mlp_dot.sv rtl/core/rme_mlp_layer1.sv rtl/core/rme_mlp_layer2.sv
  rtl/core/rme_mlp_hidden.sv rtl/core/rme_mlp_weights.sv rtl/core/rme_mlp_order.sv
  rtl/core/rme_mlp_sequencer.sv rtl/core/rme_mlp.sv"
models="rtl/models/ICGx1_ASAP7_75t_R.v rtl/models/fakeram7_64x256.v"
tb=tests/unit/mlp/tb_rme_mlp.sv

verilator --lint-only -Wall tests/unit/mlp/lint.vlt $rtl $models --top-module rme_mlp

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_rme_mlp -Mdir "$out/verilator" -o tb_rme_mlp $rtl $models $tb > "$out/verilator.log"
iverilog -g2012 -s tb_rme_mlp -o "$out/tb_rme_mlp.vvp" $rtl $models $tb

status=0
for seed in $seeds; do
  "$out/verilator/tb_rme_mlp" +seed=$seed > "$out/verilator_$seed.log"
  grep -E "^(RESULT|PASS|FAIL|ERROR)" "$out/verilator_$seed.log" | sed "s/^/verilator seed $seed: /"
  grep -q "^PASS" "$out/verilator_$seed.log" || status=1
done
seed=$(echo $seeds | cut -d' ' -f1)
vvp -n "$out/tb_rme_mlp.vvp" +seed=$seed > "$out/icarus_$seed.log"
grep -E "^(RESULT|PASS|FAIL|ERROR)" "$out/icarus_$seed.log" | sed "s/^/icarus seed $seed: /"
grep -q "^PASS" "$out/icarus_$seed.log" || status=1
exit $status
