// -----------------------------------------------------------------------------
// proof_cells.v    Empty boxes for the clock gate and the macros
// -----------------------------------------------------------------------------

(* blackbox *)
module ICGx1_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
endmodule

(* blackbox *)
module fakeram_256x128 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input          clk;
  input          ce_in;
  input          we_in;
  input  [7:0]   addr_in;
  input  [127:0] wd_in;
  output [127:0] rd_out;
endmodule

(* blackbox *)
module fakeregfile_128x64 (wclk, wen_in, waddr_in, wdata_in, wmask_in, rclk, ren_in, raddr_in, rdata_out);
  input         wclk;
  input         wen_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;
  input         rclk;
  input         ren_in;
  input  [6:0]  raddr_in;
  output [63:0] rdata_out;
endmodule
