// Return lane of one port. The tag of each issued request runs in step with its bank read
// while the corner weight is formed, then the entry is picked from its bank's return
// register, converted, weighted and added into the accumulator of its sample set and level.
// After the sixteenth return of a sample the four sums are clamped to INT8 and written out.
module rme_enc_lane #(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // issued request
  input  logic             issue,
  input  logic [9:0]       issue_tag,
  input  logic [3:0][15:0] slot_pos_x,
  input  logic [3:0][15:0] slot_pos_y,
  input  logic [3:0][15:0] slot_pos_z,

  // bank return registers
  input  logic [7:0][31:0] bank_entry,

  // features of levels 2*PORT and 2*PORT+1
  output logic             done_valid,
  output logic [1:0]       done_id,
  output logic [31:0]      done_features
);

  typedef struct packed {
    logic [1:0] id;
    logic       set;
    logic [2:0] corner;
    logic       odd;
    logic [2:0] bank;
  } tag_t;

  // tag pipeline
  logic [8:1]  valid;
  tag_t [8:1]  tag;

  // corner weight
  logic [2:0]       level;
  logic [15:0]      pos_x;
  logic [15:0]      pos_y;
  logic [15:0]      pos_z;
  logic [2:0][3:0]  frac_q;
  logic [2:0][4:0]  weight;
  logic [8:0]       weight_xy_q;
  logic [4:0]       weight_z_q;
  logic [12:0]      weight4_q;
  logic [12:0]      weight5_q;

  // entry and conversion
  logic [31:0]       raw_q;
  logic              raw_gclk;
  logic [1:0]        sign;
  logic [1:0]        saturate;
  logic [1:0][10:0]  mantissa;
  logic [1:0][2:0]   shift;
  logic [1:0]        sign_q;
  logic [1:0]        saturate_q;
  logic [1:0][10:0]  mantissa_q;
  logic [1:0][2:0]   shift_q;

  // products
  logic [1:0]        part_sign_q;
  logic [1:0]        part_saturate_q;
  logic [1:0][2:0]   part_shift_q;
  logic [1:0][14:0]  part0_q;
  logic [1:0][14:0]  part1_q;
  logic [1:0][14:0]  part2_q;
  logic [26:0]       saturated_q;
  logic [1:0][18:0]  term0;
  logic [1:0][22:0]  term1;
  logic [1:0][26:0]  term2;
  logic [1:0][18:0]  term0_q;
  logic [1:0][22:0]  term1_q;
  logic [1:0][26:0]  term2_q;
  logic [1:0]        term_sign_q;
  logic [1:0][27:0]  product;
  logic [1:0][27:0]  product_q;

  // accumulation
  logic [1:0][1:0][1:0][27:0] acc_q;
  logic [1:0][1:0]            acc_gclk;
  logic [1:0][27:0]           sum;
  logic [1:0][3:0]            count_q;
  logic [1:0][1:0]            fresh_q;
  logic                       first;
  logic                       last;
  logic                       finish_q;
  logic                       finish_set_q;
  logic [1:0]                 finish_id_q;

  // stage 1 is aligned with the bank address registers, stage 3 with the return registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag[1] <= issue_tag;
    tag[8:2] <= tag[7:1];
  end

  // fractions f = (p >> (10 - l)) & 15
  assign level = {2'(PORT), tag[1].odd};
  assign pos_x = slot_pos_x[tag[1].id];
  assign pos_y = slot_pos_y[tag[1].id];
  assign pos_z = slot_pos_z[tag[1].id];

  always_ff @(posedge clk) begin
    frac_q[0] <= 4'(pos_x >> (4'd10 - {1'b0, level}));
    frac_q[1] <= 4'(pos_y >> (4'd10 - {1'b0, level}));
    frac_q[2] <= 4'(pos_z >> (4'd10 - {1'b0, level}));
  end

  // w = f for d = 1 and 16 - f for d = 0, then wx * wy * wz
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      weight[a] = tag[2].corner[a] ? {1'b0, frac_q[a]} : 5'd16 - {1'b0, frac_q[a]};
    end
  end

  always_ff @(posedge clk) begin
    weight_xy_q <= 9'(weight[0] * weight[1]);
    weight_z_q <= weight[2];
    weight4_q <= 13'(weight_xy_q * weight_z_q);
    weight5_q <= weight4_q;
  end

  // entry from the bank that served the request
  clock_gate u_raw_gate (
    .clk    (clk),
    .enable (rst || valid[3]),
    .scan_en(scan_en),
    .gclk   (raw_gclk)
  );

  always_ff @(posedge raw_gclk) begin
    raw_q <= bank_entry[tag[3].bank];
  end

  // features to sign, saturation, mantissa and left shift
  for (genvar f = 0; f < 2; f++) begin : g_feature
    rme_enc_fp16 u_fp16 (
      .half    (raw_q[16*f +: 16]),
      .sign    (sign[f]),
      .saturate(saturate[f]),
      .mantissa(mantissa[f]),
      .shift   (shift[f])
    );
  end

  always_ff @(posedge clk) begin
    sign_q <= sign;
    saturate_q <= saturate;
    mantissa_q <= mantissa;
    shift_q <= shift;
  end

  // Mantissa times the three nibbles of w, and 32767 * w. The weight is at most 4096, so
  // w[12] set leaves the rest 0 and its nibble is a plain shift.
  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      part0_q[f] <= mantissa_q[f] * weight5_q[3:0];
      part1_q[f] <= mantissa_q[f] * weight5_q[7:4];
      if (weight5_q[12]) begin
        part2_q[f] <= {mantissa_q[f], 4'd0};
      end else begin
        part2_q[f] <= mantissa_q[f] * weight5_q[11:8];
      end
    end
    saturated_q <= {weight5_q[11:0], 15'd0} - {14'd0, weight5_q};
    part_sign_q <= sign_q;
    part_saturate_q <= saturate_q;
    part_shift_q <= shift_q;
  end

  // slices shifted into place, inverted for a negative feature
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      if (part_saturate_q[f]) begin
        term0[f] = 19'd0;
        term1[f] = 23'd0;
        term2[f] = saturated_q;
      end else begin
        term0[f] = {4'd0, part0_q[f]} << part_shift_q[f];
        term1[f] = {4'd0, part1_q[f], 4'd0} << part_shift_q[f];
        term2[f] = {4'd0, part2_q[f], 8'd0} << part_shift_q[f];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      term0_q[f] <= {19{part_sign_q[f]}} ^ term0[f];
      term1_q[f] <= {23{part_sign_q[f]}} ^ term1[f];
      term2_q[f] <= {27{part_sign_q[f]}} ^ term2[f];
    end
    term_sign_q <= part_sign_q;
  end

  // q * w, where -(a + b + c) = ~a + ~b + ~c + 3
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      product[f] = {{9{term_sign_q[f]}}, term0_q[f]} + {{5{term_sign_q[f]}}, term1_q[f]} +
                   {term_sign_q[f], term2_q[f]} + {26'd0, {2{term_sign_q[f]}}};
    end
  end

  always_ff @(posedge clk) begin
    product_q <= product;
  end

  // acc + q * w into the accumulator of the set and level, gated
  assign first = fresh_q[tag[8].set][tag[8].odd];
  assign last = count_q[tag[8].set] == 4'd15;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      sum[f] = (first ? 28'd0 : acc_q[tag[8].set][tag[8].odd][f]) + product_q[f];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar l = 0; l < 2; l++) begin : g_level
      logic [1:0][27:0] acc_word;

      clock_gate u_acc_gate (
        .clk    (clk),
        .enable (rst || (valid[8] && tag[8].set == 1'(s) && tag[8].odd == 1'(l))),
        .scan_en(scan_en),
        .gclk   (acc_gclk[s][l])
      );

      always_ff @(posedge acc_gclk[s][l]) begin
        acc_word <= sum;
      end

      assign acc_q[s][l] = acc_word;
    end
  end

  // sixteen returns a sample and set
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      fresh_q <= '1;
      finish_q <= 1'b0;
    end else begin
      if (valid[8]) begin
        count_q[tag[8].set] <= count_q[tag[8].set] + 4'd1;
        fresh_q[tag[8].set][tag[8].odd] <= 1'b0;
      end
      if (finish_q) begin
        fresh_q[finish_set_q] <= 2'b11;
      end
      finish_q <= valid[8] && last;
    end
  end

  always_ff @(posedge clk) begin
    finish_set_q <= tag[8].set;
    finish_id_q <= tag[8].id;
  end

`ifndef SYNTHESIS
  // Checks hold from the first reset on: a simulation that starts from random
  // state is not checked before its first reset.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // the port holds a set's next sample back long enough for the clamp to read the set
  always_ff @(posedge clk) begin
    if (!rst && checks_on && finish_q && valid[8]) begin
      assert (tag[8].set != finish_set_q);
    end
  end
`endif

  // clamp(acc >>> 17, -128, 127)
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int f = 0; f < 2; f++) begin
        logic [10:0] scaled;
        scaled = acc_q[finish_set_q][l][f][27:17];
        if (!scaled[10] && scaled[9:7] != 3'b000) begin
          done_features[16*l + 8*f +: 8] = 8'h7f;
        end else if (scaled[10] && scaled[9:7] != 3'b111) begin
          done_features[16*l + 8*f +: 8] = 8'h80;
        end else begin
          done_features[16*l + 8*f +: 8] = scaled[7:0];
        end
      end
    end
  end

  assign done_valid = finish_q;
  assign done_id = finish_id_q;

endmodule
