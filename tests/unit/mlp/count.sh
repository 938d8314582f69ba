#!/bin/sh
# Counts the cells of rme_mlp with Yosys's generic synthesis, the SRAMs and the clock-gate cell as black boxes
set -e
cd "$(dirname "$0")/../../.."
out=build/mlp/count
mkdir -p "$out"

cat > "$out/boxes.sv" <<'BOXES'
(* blackbox *)
module sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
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

rtl="rtl/common/rme_pkg.sv rtl/common/clock_gate.sv rtl/core/rme_mlp_dot.sv rtl/core/rme_mlp_layer1.sv
  rtl/core/rme_mlp_layer2.sv rtl/core/rme_mlp_hidden.sv rtl/core/rme_mlp_weights.sv rtl/core/rme_mlp_order.sv
  rtl/core/rme_mlp_sequencer.sv rtl/core/rme_mlp.sv"

# assertions become $check cells, which are not logic
TMPDIR=/tmp yosys -q -l "$out/flat.log" -p "read_slang $out/boxes.sv $(echo $rtl) --top rme_mlp;
  hierarchy -top rme_mlp; synth -top rme_mlp -flatten; delete t:\$check; opt_clean -purge; tee -o $out/flat.txt stat" > /dev/null
TMPDIR=/tmp yosys -q -l "$out/hier.log" -p "read_slang --keep-hierarchy $out/boxes.sv $(echo $rtl) --top rme_mlp;
  hierarchy -top rme_mlp; synth -top rme_mlp; delete t:\$check; opt_clean -purge; tee -o $out/hier.txt stat -top rme_mlp" > /dev/null

echo "flat: $(grep -E '^ +[0-9]+ cells$' "$out/flat.txt" | tail -1 | awk '{print $1}') cells"
awk '/^=== design/{exit} /^=== /{name=$2} / cells$/{if (name !~ /clock_gate/ && name != "") print "  " name ": " $1; name=""}' "$out/hier.txt"
awk '/design hierarchy/{found=1} found && /^ +[0-9]+ rme_mlp *$/{print "hierarchical: " $1 " cells"; exit}' "$out/hier.txt"
