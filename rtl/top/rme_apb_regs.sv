// APB registers. Read data and the error flag are registered in the setup
// phase and a write takes effect in the access phase, so pready is always 1.
// While the core domain is in reset or has not yet taken the configuration
// sent after it, every access but one to ID ends with pslverr and no effect.
module rme_apb_regs (
  input  logic        pclk,
  input  logic        papb_rst,
  input  logic        pcore_rst,
  // byte lanes below the word address and unused write bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  // configuration
  output logic        cfg_run,
  output logic [3:0]  cfg_step,
  output logic        cfg_live,
  output logic [1:0]  cfg_target,
  output logic [12:0] cfg_load_addr,
  output logic        cfg_addr_write,
  output logic        cfg_occ_write,
  output logic        cfg_write,
  input  logic        cfg_done,
  // status from the core domain
  input  logic [3:0]  status,
  input  logic [31:0] ray_count,
  input  logic [31:0] pixel_count,
  input  logic [3:0][31:0] sample_count,
  input  logic [3:0][31:0] drop_count,
  input  logic        status_capture
);

  localparam logic [31:0] ID_VALUE = 32'h524D_4501;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STEP = 10'h002;
  localparam logic [9:0] ADDR_MODEL = 10'h003;
  localparam logic [9:0] ADDR_LOAD_TARGET = 10'h004;
  localparam logic [9:0] ADDR_LOAD_ADDR = 10'h005;
  localparam logic [9:0] ADDR_STATUS = 10'h006;
  localparam logic [9:0] ADDR_RAY_COUNT = 10'h007;
  localparam logic [9:0] ADDR_PIXEL_COUNT = 10'h008;
  localparam logic [9:0] ADDR_SAMPLES = 10'h010;
  localparam logic [9:0] ADDR_DROPS = 10'h014;

  logic [9:0] word;
  logic       setup;
  logic       access;
  logic       waiting;
  logic       config_taken;
  logic       error_q;
  logic [31:0] read_value;

  assign word = paddr[11:2];
  assign setup = psel & ~penable;
  assign access = psel & penable;
  assign pready = 1'b1;

  // core domain not ready: set by rst_n, cleared once the configuration sent
  // after it is acknowledged and a fresh status copy has followed
  always_ff @(posedge pclk) begin
    if (pcore_rst) begin
      waiting <= 1'b1;
      config_taken <= 1'b0;
    end else if (waiting) begin
      if (cfg_done) begin
        config_taken <= 1'b1;
      end
      if (config_taken && status_capture) begin
        waiting <= 1'b0;
      end
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'd0, cfg_run};
      ADDR_STEP: read_value = {28'd0, cfg_step};
      ADDR_MODEL: read_value = {31'd0, cfg_live};
      ADDR_LOAD_TARGET: read_value = {30'd0, cfg_target};
      ADDR_LOAD_ADDR: read_value = {19'd0, cfg_load_addr};
      ADDR_STATUS: read_value = {28'd0, status};
      ADDR_RAY_COUNT: read_value = ray_count;
      ADDR_PIXEL_COUNT: read_value = pixel_count;
      ADDR_SAMPLES: read_value = sample_count[0];
      ADDR_SAMPLES + 10'd1: read_value = sample_count[1];
      ADDR_SAMPLES + 10'd2: read_value = sample_count[2];
      ADDR_SAMPLES + 10'd3: read_value = sample_count[3];
      ADDR_DROPS: read_value = drop_count[0];
      ADDR_DROPS + 10'd1: read_value = drop_count[1];
      ADDR_DROPS + 10'd2: read_value = drop_count[2];
      ADDR_DROPS + 10'd3: read_value = drop_count[3];
      default: read_value = '0;
    endcase
  end

  // An access that starts while presetn is still being synchronized ends
  // with an error rather than being dropped silently.
  always_ff @(posedge pclk) begin
    if (papb_rst) begin
      prdata <= '0;
      error_q <= 1'b1;
    end else if (setup) begin
      error_q <= (word != ADDR_ID) & (pcore_rst | waiting);
      prdata <= ((word != ADDR_ID) & (pcore_rst | waiting)) ? 32'd0 : read_value;
    end
  end

  assign pslverr = error_q;

  // writable registers
  logic write_ok;

  assign write_ok = access & pwrite & ~error_q;

  always_ff @(posedge pclk) begin
    if (papb_rst) begin
      cfg_run <= 1'b0;
      cfg_step <= '0;
      cfg_live <= 1'b0;
      cfg_target <= '0;
      cfg_load_addr <= '0;
      cfg_addr_write <= 1'b0;
      cfg_occ_write <= 1'b0;
      cfg_write <= 1'b0;
    end else begin
      cfg_addr_write <= 1'b0;
      cfg_occ_write <= 1'b0;
      cfg_write <= 1'b0;
      if (write_ok) begin
        case (word)
          ADDR_CTRL: begin
            cfg_run <= pwdata[0];
            cfg_write <= 1'b1;
          end
          ADDR_STEP: begin
            cfg_step <= pwdata[3:0];
            cfg_write <= 1'b1;
          end
          ADDR_MODEL: begin
            cfg_live <= pwdata[0];
            cfg_write <= 1'b1;
          end
          ADDR_LOAD_TARGET: begin
            cfg_target <= pwdata[1:0];
            cfg_occ_write <= pwdata[1:0] == rme_pkg::TARGET_OCC;
            cfg_write <= 1'b1;
          end
          ADDR_LOAD_ADDR: begin
            cfg_load_addr <= pwdata[12:0];
            cfg_addr_write <= 1'b1;
            cfg_write <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
