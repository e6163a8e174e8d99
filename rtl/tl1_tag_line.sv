// -----------------------------------------------------------------------------
// tl1_tag_line.sv    One tag line with its use count
// -----------------------------------------------------------------------------

module tl1_tag_line
  import tl1_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst,
  input  logic                        scan_en,

  // Lookup
  input  logic [1:0][LINE_BITS-1:0]   key,
  output logic [1:0]                  hit,

  // Updates
  input  logic                        allocate,
  input  logic [LINE_BITS-1:0]        allocate_line,
  input  logic                        raise,
  input  logic                        lower,
  input  logic                        complete,

  // State
  output logic                        valid,
  output logic [LINE_BITS-1:0]        address,
  output logic                        present,
  output logic                        filling,
  output logic                        unused
);

  localparam int COUNT_BITS = USE_COUNT_BITS;

  logic                    line_clock;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_kept;
  logic [COUNT_BITS-1:0]   count_raised;

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  assign hit[0] = valid && (address == key[0]);
  assign hit[1] = valid && (address == key[1]);

  assign unused = (count == '0) && !filling;

  // ---------------------------------------------------------------------------
  // Line state
  // ---------------------------------------------------------------------------

  // Both counts are worked out ahead, so the late completion of A only
  // selects one
  assign count_kept   = lower ? count - 1'b1 : count;
  assign count_raised = lower ? count : count + 1'b1;

  tl1_clock_gate u_gate (
    .clk         (clk),
    .enable      (core_rst || allocate || raise || lower || complete),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    if (core_rst) begin
      valid   <= 1'b0;
      present <= 1'b0;
      filling <= 1'b0;
      count   <= '0;
    end else begin
      if (allocate) begin
        valid   <= 1'b1;
        address <= allocate_line;
        present <= 1'b0;
        filling <= 1'b1;
      end else if (complete) begin
        present <= 1'b1;
        filling <= 1'b0;
      end

      count <= raise ? count_raised : count_kept;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!allocate || (count == '0 && !filling && !lower))
        else $error("tag line %m allocated while in use");
      assert (!(raise && !lower && count == '1))
        else $error("tag line %m use count overflow");
      assert (!(lower && !raise && count == '0))
        else $error("tag line %m use count underflow");
      assert (!(allocate && complete))
        else $error("tag line %m allocated and completed together");
    end
  end

endmodule
