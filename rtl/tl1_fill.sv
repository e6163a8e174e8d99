// -----------------------------------------------------------------------------
// tl1_fill.sv    Fill port, fill-order queue and beat pairing
// -----------------------------------------------------------------------------

module tl1_fill
  import tl1_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_rst,
  input  logic                             core_rst_async_n,
  input  logic                             scan_en,
  input  logic                             mbist_mode,

  // New lines from A, line 0 first
  input  logic [1:0]                       push,
  input  logic [1:0][SLOT_BITS-1:0]        push_slot,

  // Room for new lines, after the last edge
  output logic                             room_one,
  output logic                             room_two,

  // A line sent on the miss port
  input  logic                             sent,

  // Fill port
  input  logic                             fill_valid,
  output logic                             fill_ready,
  input  logic [FILL_WIDTH-1:0]            fill_data,

  // Pair write to the banks
  output logic                             fill_write_next,
  output logic                             fill_write,
  output logic [7:0]                       fill_write_row,
  output logic [2*FILL_WIDTH-1:0]          fill_write_data,

  // Line complete
  output logic                             complete_valid,
  output logic [SLOT_BITS-1:0]             complete_slot
);

  localparam int ORDER       = MISS_DEPTH;
  localparam int INDEX_BITS  = $clog2(ORDER);
  localparam int COUNT_BITS  = $clog2(ORDER + 1);
  localparam int BEAT_BITS   = 3;

  // Fill-order queue
  logic [ORDER-1:0][SLOT_BITS-1:0]         order;
  logic [INDEX_BITS-1:0]                   write_index;
  logic [INDEX_BITS-1:0]                   write_index_next;
  logic [INDEX_BITS-1:0]                   read_index;
  logic [COUNT_BITS-1:0]                   order_count;
  logic [1:0]                              push_count;
  logic [SLOT_BITS-1:0]                    first_slot;
  logic [COUNT_BITS-1:0]                   order_pushed;
  logic [4:0]                              fit;
  logic [3:0]                              room_next;

  // Fill port
  logic                                    ready;
  logic                                    take;
  logic                                    line_done;
  logic [COUNT_BITS-1:0]                   owed;
  logic [COUNT_BITS-1:0]                   owed_next;
  logic [BEAT_BITS-1:0]                    beat;

  // Beat pipeline
  logic                                    beat_valid;
  logic [BEAT_BITS-1:0]                    beat_index;
  logic [SLOT_BITS-1:0]                    beat_slot;
  logic [FILL_WIDTH-1:0]                   beat_data;
  logic [FILL_WIDTH-1:0]                   even_data;
  logic [FILL_WIDTH-1:0]                   odd_data;
  logic                                    beat_clock;
  logic                                    even_clock;
  logic                                    odd_clock;

  function automatic logic [INDEX_BITS-1:0] step(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(ORDER - 1)) ? '0 : index + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Fill-order queue
  // ---------------------------------------------------------------------------

  assign push_count       = 2'(push[0]) + 2'(push[1]);
  assign first_slot       = push[0] ? push_slot[0] : push_slot[1];
  assign write_index_next = step(write_index);

  // The eighth beat comes late from the fill port, so it selects last
  assign order_pushed = order_count + COUNT_BITS'(push_count);

  always_ff @(posedge clk) begin
    for (int e = 0; e < ORDER; e++) begin
      if ((push_count == 2'd2) && (write_index_next == INDEX_BITS'(e))) begin
        order[e] <= push_slot[1];
      end else if ((push_count != 2'd0) && (write_index == INDEX_BITS'(e))) begin
        order[e] <= first_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_index <= '0;
      read_index  <= '0;
      order_count <= '0;
    end else begin
      if (push_count == 2'd2) begin
        write_index <= step(write_index_next);
      end else if (push_count == 2'd1) begin
        write_index <= write_index_next;
      end
      if (line_done) begin
        read_index <= step(read_index);
      end
      order_count <= line_done ? order_pushed - 1'b1 : order_pushed;
    end
  end

  // ---------------------------------------------------------------------------
  // Room flags
  // ---------------------------------------------------------------------------

  // The count is compared with every number of lines it may gain before the
  // edge, because the pushes come from the late completion of A and the
  // eighth beat from the fill port. fit[k] is set when k more lines fit.
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      fit[k] = (32'(order_count) + k) <= ORDER;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      room_next[k] = line_done ? fit[k] : fit[k + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      room_one <= 1'b1;
      room_two <= 1'b1;
    end else begin
      room_one <= room_next[push_count];
      room_two <= room_next[push_count + 2'd1];
    end
  end

  // ---------------------------------------------------------------------------
  // Fill port
  // ---------------------------------------------------------------------------

  assign fill_ready = ready && core_rst_async_n;
  assign take       = fill_valid && fill_ready;
  assign line_done  = take && (beat == BEAT_BITS'(7));
  assign owed_next  = owed + COUNT_BITS'(sent) - COUNT_BITS'(line_done);

  // Ready stays high while any line sent on the miss port is owed, so the
  // port takes every beat that L2 offers.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      owed  <= '0;
      beat  <= '0;
      ready <= 1'b0;
    end else begin
      owed  <= owed_next;
      ready <= (owed_next != '0) && !mbist_mode;
      if (take) begin
        beat <= beat + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  tl1_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (core_rst || take),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data  <= fill_data;
    beat_index <= beat;
    beat_slot  <= order[read_index];
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  // ---------------------------------------------------------------------------
  // Even-beat hold and odd register
  // ---------------------------------------------------------------------------

  tl1_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (core_rst || (beat_valid && !beat_index[0])),
    .test_enable (scan_en),
    .gated_clk   (even_clock)
  );

  always_ff @(posedge even_clock) begin
    even_data <= beat_data;
  end

  tl1_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (core_rst || (beat_valid && beat_index[0])),
    .test_enable (scan_en),
    .gated_clk   (odd_clock)
  );

  always_ff @(posedge odd_clock) begin
    odd_data <= beat_data;
  end

  // ---------------------------------------------------------------------------
  // Pair write
  // ---------------------------------------------------------------------------

  // The flag for the next cycle is set as an odd beat is taken, one cycle
  // before the odd register and the pair write, so P can keep the banks free.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      fill_write_next <= 1'b0;
      fill_write      <= 1'b0;
      fill_write_row  <= '0;
    end else begin
      fill_write_next <= take && beat[0];
      fill_write      <= fill_write_next;
      if (fill_write_next) begin
        fill_write_row <= {beat_slot, beat_index[2:1]};
      end
    end
  end

  assign fill_write_data = {odd_data, even_data};

  assign complete_valid = fill_write && (fill_write_row[1:0] == 2'd3);
  assign complete_slot  = fill_write_row[7:2];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert ((32'(order_count) + 32'(push_count)) <= (ORDER + 32'(line_done)))
        else $error("fill-order queue overflow");
      assert (!take || (order_count != '0))
        else $error("fill beat with no line in the fill-order queue");
      assert (!sent || (owed < COUNT_BITS'(ORDER)))
        else $error("more lines owed than the fill-order queue holds");
      assert (32'(order_count) <= MISS_DEPTH)
        else $error("more than MISS_DEPTH lines owed");
      assert (!(push_count == 2'd2) || room_two)
        else $error("two new lines without room for two");
      assert (!(push_count == 2'd1) || room_one)
        else $error("a new line without room for one");
    end
  end

endmodule
