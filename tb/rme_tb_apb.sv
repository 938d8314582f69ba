// APB master of the top-level testbench
module rme_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  end

  // the master is reset with the slave, so an access stops at once
  always @(negedge presetn) begin
    psel = 1'b0;
    penable = 1'b0;
  end

  // time at which the last access phase ended
  realtime access_end = -1.0;

  // One access, with the setup phase at the next rising edge of pclk but
  // one. Signals are driven 2 ns after a rising edge and sampled at the
  // falling edge, so that no value changes on an edge the design samples.
  // With back_to_back, an access started in the time step in which the
  // previous one ended takes its setup phase at the next edge, right after
  // that access phase.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error, output logic aborted,
                          input bit back_to_back = 1'b0);
    logic ready;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    if (!back_to_back || $realtime != access_end) begin
      @(posedge pclk);
      #2;
    end
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    paddr = address;
    pwrite = write;
    pwdata = wdata;
    psel = 1'b1;
    penable = 1'b0;

    @(posedge pclk);
    #2;
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    penable = 1'b1;

    forever begin
      @(negedge pclk);
      ready = pready;
      rdata = prdata;
      error = pslverr;
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        return;
      end
      if (ready) begin
        break;
      end
    end
    #2;
    psel = 1'b0;
    penable = 1'b0;
    access_end = $realtime;
  endtask

endmodule
