// -----------------------------------------------------------------------------
// reset_rule_top.sv    The block under the interface's reset and mode rules
// -----------------------------------------------------------------------------

// rst_n follows rst_request, except that every low period lasts at least
// RESET_CYCLES clk cycles, the first one from cycle 0. scan_mode and
// mbist_mode take a new value only while rst_n is low, and scan_en is low
// outside scan_mode. Every other input is free in every cycle.

module reset_rule_top #(
  parameter int RESET_CYCLES = 4
) (
  input  logic         clk,
  input  logic         rst_request,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [23:0]  req_line0,
  input  logic [23:0]  req_line1,
  input  logic [111:0] req_select,
  input  logic [15:0]  req_tag,
  output logic         tex_valid,
  input  logic         tex_ready,
  output logic [15:0]  tex_tag,
  output logic [511:0] tex_data,
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [23:0]  miss_line,
  output logic [15:0]  miss_tag,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         scan_mode_request,
  input  logic         scan_en_request,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_mode_request
);

  // ---------------------------------------------------------------------------
  // Reset rule
  // ---------------------------------------------------------------------------

  logic       rst_n;
  logic       was_high;
  logic [7:0] low_cycles;
  logic       held_low;

  assign held_low = !was_high && (low_cycles < 8'(RESET_CYCLES));
  assign rst_n = rst_request && !held_low;

  always_ff @(posedge clk) begin
    was_high <= rst_n;
    if (rst_n) begin
      low_cycles <= '0;
    end else if (low_cycles < 8'(RESET_CYCLES)) begin
      low_cycles <= low_cycles + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Mode rule
  // ---------------------------------------------------------------------------

  logic scan_mode;
  logic mbist_mode;
  logic scan_en;
  logic scan_mode_held;
  logic mbist_mode_held;

  assign scan_mode  = rst_n ? scan_mode_held : scan_mode_request;
  assign mbist_mode = rst_n ? mbist_mode_held : mbist_mode_request;
  assign scan_en    = scan_en_request && scan_mode;

  always_ff @(posedge clk) begin
    scan_mode_held <= scan_mode;
    mbist_mode_held <= mbist_mode;
  end

  // ---------------------------------------------------------------------------
  // Block
  // ---------------------------------------------------------------------------

  tl1 u_block (
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .mbist_mode (mbist_mode),
    .*
  );

endmodule
