// -----------------------------------------------------------------------------
// mbist_miter.sv    The memory BIST controller against a changed copy
// -----------------------------------------------------------------------------

// Both copies see the same inputs, from a start of zeros with core_rst high in
// the first cycle. `bad` rises when they differ at a pin that the macros or
// the TAP read: the enables, addresses, done and fail flags in every cycle,
// the bank write data only with the bank enabled for a write, and the reorder
// write data and mask only with a reorder write. The bank and reorder macros
// ignore those pins otherwise (their write is `ce && we` and `wen`). With
// UNMASKED defined, every pin counts in every cycle.

module mbist_miter (
  input  logic              clk,
  input  logic              rst_in,
  input  logic              mbist_mode,
  input  logic              start,
  input  logic [3:0][127:0] bank_rdata,
  input  logic [7:0][63:0]  rob_rdata,
  output logic              bad
);

  logic started = 1'b0;
  logic core_rst;

  always_ff @(posedge clk)
    started <= 1'b1;

  assign core_rst = !started || rst_in;

  logic              done_a,    done_b;
  logic [11:0]       fail_a,    fail_b;
  logic              bank_ce_a, bank_ce_b;
  logic              bank_we_a, bank_we_b;
  logic [7:0]        bank_addr_a, bank_addr_b;
  logic [127:0]      bank_wdata_a, bank_wdata_b;
  logic              rob_wen_a, rob_wen_b;
  logic [6:0]        rob_waddr_a, rob_waddr_b;
  logic [63:0]       rob_wdata_a, rob_wdata_b;
  logic [63:0]       rob_wmask_a, rob_wmask_b;
  logic              rob_ren_a, rob_ren_b;
  logic [6:0]        rob_raddr_a, rob_raddr_b;

  tl1_mbist u_design (
    .clk (clk), .core_rst (core_rst), .mbist_mode (mbist_mode), .start (start),
    .done (done_a), .fail (fail_a),
    .bank_ce (bank_ce_a), .bank_we (bank_we_a), .bank_addr (bank_addr_a),
    .bank_wdata (bank_wdata_a), .bank_rdata (bank_rdata),
    .rob_wen (rob_wen_a), .rob_waddr (rob_waddr_a), .rob_wdata (rob_wdata_a),
    .rob_wmask (rob_wmask_a), .rob_ren (rob_ren_a), .rob_raddr (rob_raddr_a),
    .rob_rdata (rob_rdata)
  );

  tl1_mbist_changed u_changed (
    .clk (clk), .core_rst (core_rst), .mbist_mode (mbist_mode), .start (start),
    .done (done_b), .fail (fail_b),
    .bank_ce (bank_ce_b), .bank_we (bank_we_b), .bank_addr (bank_addr_b),
    .bank_wdata (bank_wdata_b), .bank_rdata (bank_rdata),
    .rob_wen (rob_wen_b), .rob_waddr (rob_waddr_b), .rob_wdata (rob_wdata_b),
    .rob_wmask (rob_wmask_b), .rob_ren (rob_ren_b), .rob_raddr (rob_raddr_b),
    .rob_rdata (rob_rdata)
  );

  logic always_read;
  logic bank_write_data;
  logic rob_write_data;

  assign always_read = (done_a != done_b) || (fail_a != fail_b)
                    || (bank_ce_a != bank_ce_b) || (bank_we_a != bank_we_b) || (bank_addr_a != bank_addr_b)
                    || (rob_wen_a != rob_wen_b) || (rob_waddr_a != rob_waddr_b)
                    || (rob_ren_a != rob_ren_b) || (rob_raddr_a != rob_raddr_b);
`ifdef UNMASKED
  assign bank_write_data = bank_wdata_a != bank_wdata_b;
  assign rob_write_data  = (rob_wdata_a != rob_wdata_b) || (rob_wmask_a != rob_wmask_b);
`else
  assign bank_write_data = bank_ce_a && bank_we_a && (bank_wdata_a != bank_wdata_b);
  assign rob_write_data  = rob_wen_a && ((rob_wdata_a != rob_wdata_b) || (rob_wmask_a != rob_wmask_b));
`endif

  assign bad = always_read || bank_write_data || rob_write_data;

endmodule
