// Bank arbiter and crossbar to the bank address registers. Every port's oldest request
// goes first, the lower port winning a shared bank. The banks left over then grant the
// oldest request, then the lower port, among the ports still unserved, and each such port
// takes its oldest grant. A table write takes its bank for the cycle. All bank
// comparisons are made in parallel from the window registers to keep the chain short.
module rme_enc_arbiter (
  input  logic [3:0][3:0]       window_valid,
  input  logic [3:0][3:0][16:0] window_request,
  input  logic                  tbl_we,
  input  logic [2:0]            tbl_bank,

  output logic [3:0][3:0]       take,
  output logic [7:0]            bank_read,
  output logic [7:0][7:0]       bank_addr,
  output logic [7:0][1:0]       bank_entry
);

  logic [3:0][3:0][2:0]       bank;
  logic [3:0][3:0][9:0]       request_addr;
  logic [3:0][3:0]            blocked;
  logic [3:0][3:0][3:0][3:0]  same;
  logic [3:0]                 first;
  logic [3:0][3:0]            candidate;
  logic [3:0][3:0]            granted;
  logic [7:0][3:0][3:0]       select;

  // bank, then {entry, word} of every request
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        bank[p][s] = window_request[p][s][2:0];
        request_addr[p][s] = {window_request[p][s][9:8], 2'(p), window_request[p][s][10], window_request[p][s][7:3]};
        blocked[p][s] = tbl_we && tbl_bank == bank[p][s];
      end
    end
  end

  // pairs of requests on one bank
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        for (int q = 0; q < 4; q++) begin
          for (int t = 0; t < 4; t++) begin
            same[p][s][q][t] = bank[p][s] == bank[q][t];
          end
        end
      end
    end
  end

  // oldest requests
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      first[p] = window_valid[p][0] && !blocked[p][0];
      for (int q = 0; q < p; q++) begin
        if (window_valid[q][0] && same[p][0][q][0]) begin
          first[p] = 1'b0;
        end
      end
    end
  end

  // Younger requests of unserved ports on banks still free. A bank with any oldest request
  // on it is taken by one of them or by a write, so the test needs no result of the first
  // round.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      candidate[p][0] = 1'b0;
      for (int s = 1; s < 4; s++) begin
        candidate[p][s] = window_valid[p][s] && !blocked[p][s] && !first[p];
        for (int q = 0; q < 4; q++) begin
          if (window_valid[q][0] && same[p][s][q][0]) begin
            candidate[p][s] = 1'b0;
          end
        end
      end
    end
  end

  // a bank grants the oldest candidate, then the lower port
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      granted[p][0] = 1'b0;
      for (int s = 1; s < 4; s++) begin
        granted[p][s] = candidate[p][s];
        for (int q = 0; q < 4; q++) begin
          for (int t = 1; t < 4; t++) begin
            if ((t < s || (t == s && q < p)) && candidate[q][t] && same[p][s][q][t]) begin
              granted[p][s] = 1'b0;
            end
          end
        end
      end
    end
  end

  // each port takes its oldest grant
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      take[p][0] = first[p];
      take[p][1] = granted[p][1];
      take[p][2] = granted[p][2] && !granted[p][1];
      take[p][3] = granted[p][3] && !granted[p][2] && !granted[p][1];
    end
  end

  // crossbar, where the address follows the bank's choice and the read needs the port to take it
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read[b] = 1'b0;
      bank_addr[b] = '0;
      bank_entry[b] = '0;
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 4; s++) begin
          select[b][p][s] = (s == 0 ? first[p] : granted[p][s]) && bank[p][s] == 3'(b);
          if (take[p][s] && bank[p][s] == 3'(b)) begin
            bank_read[b] = 1'b1;
          end
          if (select[b][p][s]) begin
            bank_addr[b] = bank_addr[b] | request_addr[p][s][7:0];
            bank_entry[b] = bank_entry[b] | request_addr[p][s][9:8];
          end
        end
      end
    end
  end

endmodule
