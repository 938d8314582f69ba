// Behavioural stand-in for rme_core in the top's unit tests: the real link
// protocol (entry registers, 8-transfer buffers, credits, two-half rays and
// beats, reset tree and stat_ready) around a ray that "renders" in a random
// time into a pixel that depends on the descriptor, the model and the step.
module rme_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ray_valid,
  input  logic [63:0] ray_data,
  input  logic        ray_half,
  input  logic [8:0]  ray_tag,
  input  logic        ray_model,
  output logic        ray_credit,
  input  logic        load_valid,
  input  logic [63:0] load_data,
  input  logic [15:0] load_addr,
  output logic        load_credit,
  output logic        pix_valid,
  output logic [63:0] pix_data,
  output logic [8:0]  pix_tag,
  output logic        pix_model,
  input  logic        pix_credit,
  input  logic [3:0]  cfg_step_shift,
  input  logic        cfg_occ_clear,
  output logic        stat_ready,
  output logic        stat_idle,
  output logic        stat_sample,
  output logic        stat_drop,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  int unsigned latency_min = 20;
  int unsigned latency_max = 300;

  function automatic logic [31:0] shade(logic [127:0] ray, logic model, logic [3:0] step);
    return ray[31:0] ^ ray[95:64] ^ {28'd0, step} ^ (model ? 32'ha5a5_5a5a : 32'h0);
  endfunction

  // entry registers
  logic [2:0]  tree = '0;
  logic        rst;
  logic        r_ray_valid;
  logic [63:0] r_ray_data;
  logic        r_ray_half;
  logic [8:0]  r_ray_tag;
  logic        r_ray_model;
  logic        r_load_valid;
  logic [63:0] r_load_data;
  logic [15:0] r_load_addr;
  logic        r_pix_credit;
  logic [3:0]  r_step;
  logic        r_occ_clear;

  always @(posedge clk) begin
    tree <= {tree[1:0], rst_n};
    r_ray_valid <= ray_valid;
    r_ray_data <= ray_data;
    r_ray_half <= ray_half;
    r_ray_tag <= ray_tag;
    r_ray_model <= ray_model;
    r_load_valid <= load_valid;
    r_load_data <= load_data;
    r_load_addr <= load_addr;
    r_pix_credit <= pix_credit;
    r_step <= cfg_step_shift;
    r_occ_clear <= cfg_occ_clear;
  end

  assign rst = ~tree[2];
  assign scan_out = '0;

  typedef struct {
    logic        half;
    logic [63:0] data;
    logic [8:0]  tag;
    logic        model;
  } ray_xfer_t;

  typedef struct {
    logic [127:0] ray;
    logic [8:0]   tag;
    logic         model;
    longint       done;
  } slot_t;

  ray_xfer_t   ray_buffer[$];
  slot_t       slots[$];
  logic [79:0] load_buffer[$];
  int          ray_credits_owed;
  int          pix_credits;
  longint      now = 0;
  int          errors = 0;
  int unsigned occ_clears = 0;
  int unsigned pixels = 0;

  // what the loads wrote
  logic [127:0] hash_mem[2048];
  logic [127:0] occ_mem[256];
  logic [127:0] weight_mem[128];
  logic [63:0]  load_low;
  logic [15:0]  load_low_addr;
  bit           load_low_valid;

  always @(posedge clk) begin
    now++;
    if (rst) begin
      ray_buffer.delete();
      slots.delete();
      load_buffer.delete();
      ray_credits_owed = 0;
      pix_credits = 8;
      load_low_valid = 0;
      stat_ready <= 1'b0;
      stat_idle <= 1'b0;
      stat_sample <= 1'b0;
      stat_drop <= 1'b0;
      ray_credit <= 1'b0;
      load_credit <= 1'b0;
      pix_valid <= 1'b0;
    end else begin
      stat_ready <= 1'b1;

      // ray transfers and slots
      if (r_ray_valid) begin
        ray_buffer.push_back('{r_ray_half, r_ray_data, r_ray_tag, r_ray_model});
        if (ray_buffer.size() > 8) begin
          errors++;
          $display("ERROR %m ray buffer overrun");
        end
      end
      if (ray_buffer.size() >= 2 && slots.size() < 64) begin
        ray_xfer_t low;
        ray_xfer_t high;
        low = ray_buffer.pop_front();
        high = ray_buffer.pop_front();
        if (low.half != 1'b0 || high.half != 1'b1 || low.tag != high.tag || low.model != high.model) begin
          errors++;
          $display("ERROR %m ray halves mismatch");
        end
        slots.push_back('{{high.data, low.data}, low.tag, low.model,
                          now + longint'($urandom_range(latency_max, latency_min))});
        ray_credits_owed += 2;
      end
      ray_credit <= ray_credits_owed > 0;
      if (ray_credits_owed > 0) begin
        ray_credits_owed--;
      end

      // pixels, in any order
      if (r_pix_credit) begin
        pix_credits++;
        if (pix_credits > 8) begin
          errors++;
          $display("ERROR %m more than 8 pixel credits");
        end
      end
      pix_valid <= 1'b0;
      if (pix_credits > 0) begin
        for (int i = 0; i < slots.size(); i++) begin
          if (slots[i].done <= now) begin
            pix_valid <= 1'b1;
            pix_data <= {8'd0, slots[i].ray[119:96], shade(slots[i].ray, slots[i].model, r_step)};
            pix_tag <= slots[i].tag;
            pix_model <= slots[i].model;
            pix_credits--;
            pixels++;
            slots.delete(i);
            break;
          end
        end
      end
      stat_sample <= slots.size() > 0 && $urandom_range(15) == 0;
      stat_drop <= slots.size() > 0 && $urandom_range(63) == 0;

      // loads
      if (r_load_valid) begin
        load_buffer.push_back({r_load_addr, r_load_data});
        if (load_buffer.size() > 8) begin
          errors++;
          $display("ERROR %m load buffer overrun");
        end
      end
      load_credit <= 1'b0;
      if (load_buffer.size() > 0 && $urandom_range(2) != 0) begin
        logic [79:0] entry;
        entry = load_buffer.pop_front();
        load_credit <= 1'b1;
        if (!entry[64]) begin
          load_low = entry[63:0];
          load_low_addr = entry[79:64];
          load_low_valid = 1;
        end else if (!load_low_valid || load_low_addr[15:1] != entry[79:65]) begin
          errors++;
          $display("ERROR %m load halves mismatch");
        end else begin
          load_low_valid = 0;
          case (entry[79:78])
            2'd0: hash_mem[entry[75:65]] = {entry[63:0], load_low};
            2'd1: occ_mem[entry[72:65]] = {entry[63:0], load_low};
            2'd2: weight_mem[entry[71:65]] = {entry[63:0], load_low};
            default: begin
              errors++;
              $display("ERROR %m load to target 3");
            end
          endcase
        end
      end
      if (r_occ_clear) begin
        occ_clears++;
      end
      stat_idle <= slots.size() == 0 && ray_buffer.size() == 0 && load_buffer.size() == 0;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{scan_en, test_mode, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
