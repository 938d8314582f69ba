// FP16 feature as sign, saturation, mantissa and shift, where q = +-(saturate ? 32767 : mantissa << shift)
module rme_enc_fp16 (
  input  logic [15:0] half,
  output logic        sign,
  output logic        saturate,
  output logic [10:0] mantissa,
  output logic [2:0]  shift
);

  logic [4:0]  exponent;
  logic [10:0] full;
  logic [3:0]  right_amount;

  assign sign = half[15];
  assign exponent = half[14:10];
  assign full = {1'b1, half[9:0]};
  assign right_amount = 4'd13 - exponent[3:0];

  // (1024 + m) << 4 still fits 32767, so only e >= 18 saturates
  assign saturate = exponent >= 5'd18;

  always_comb begin
    if (exponent == 5'd0) begin
      mantissa = 11'd0;
      shift = 3'd0;
    end else if (exponent >= 5'd13) begin
      mantissa = full;
      shift = exponent[2:0] - 3'd5;
    end else begin
      mantissa = full >> right_amount;
      shift = 3'd0;
    end
  end

endmodule
