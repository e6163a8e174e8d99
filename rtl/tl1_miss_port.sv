// -----------------------------------------------------------------------------
// tl1_miss_port.sv    Request queue and miss request port
// -----------------------------------------------------------------------------

module tl1_miss_port
  import tl1_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_rst,
  input  logic                             core_rst_async_n,
  input  logic                             scan_en,
  input  logic                             mbist_mode,

  // New lines from A, line 0 first
  input  logic [1:0]                       push,
  input  logic [1:0][LINE_BITS-1:0]        push_line,
  input  logic [QUAD_TAG-1:0]              push_tag,

  // Miss request port
  output logic                             miss_valid,
  input  logic                             miss_ready,
  output logic [LINE_BITS-1:0]             miss_line,
  output logic [QUAD_TAG-1:0]              miss_tag,

  // A line sent this cycle
  output logic                             sent
);

  // The port register is the queue's oldest entry, so the store holds one
  // entry fewer than the MISS_DEPTH lines that can be owed.
  localparam int STORE       = MISS_DEPTH - 1;
  localparam int INDEX_BITS  = $clog2(STORE);
  localparam int COUNT_BITS  = $clog2(STORE + 1);
  localparam int ENTRY_BITS  = LINE_BITS + QUAD_TAG;

  logic [STORE-1:0][ENTRY_BITS-1:0]        store;
  logic [INDEX_BITS-1:0]                   write_index;
  logic [INDEX_BITS-1:0]                   write_index_next;
  logic [INDEX_BITS-1:0]                   read_index;
  logic [COUNT_BITS-1:0]                   count;
  logic [1:0]                              push_count;
  logic                                    store_empty;
  logic                                    port_valid;
  logic                                    port_free;
  logic                                    port_load;
  logic                                    port_clock;
  logic [ENTRY_BITS-1:0]                   first_entry;
  logic [ENTRY_BITS-1:0]                   second_entry;
  logic [ENTRY_BITS-1:0]                   head_entry;

  function automatic logic [INDEX_BITS-1:0] step(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(STORE - 1)) ? '0 : index + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Store
  // ---------------------------------------------------------------------------

  assign push_count   = 2'(push[0]) + 2'(push[1]);
  assign first_entry  = push[0] ? {push_line[0], push_tag} : {push_line[1], push_tag};
  assign second_entry = {push_line[1], push_tag};

  assign write_index_next = step(write_index);
  assign store_empty      = (count == '0);

  for (genvar e = 0; e < STORE; e++) begin : entry
    logic                  first_write;
    logic                  second_write;
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] data;

    assign first_write  = (push_count != 2'd0) && (write_index == INDEX_BITS'(e));
    assign second_write = (push_count == 2'd2) && (write_index_next == INDEX_BITS'(e));

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (core_rst || first_write || second_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= second_write ? second_entry : first_entry;
    end

    assign store[e] = data;
  end

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  assign miss_valid = port_valid && core_rst_async_n;
  assign sent       = miss_valid && miss_ready;
  assign port_free  = !port_valid || miss_ready;
  assign port_load  = port_free && !store_empty && !mbist_mode;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      port_valid  <= 1'b0;
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (port_free) begin
        port_valid <= port_load;
      end
      if (push_count == 2'd2) begin
        write_index <= step(write_index_next);
      end else if (push_count == 2'd1) begin
        write_index <= write_index_next;
      end
      if (port_load) begin
        read_index <= step(read_index);
      end
      count <= count + COUNT_BITS'(push_count) - COUNT_BITS'(port_load);
    end
  end

  tl1_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (core_rst || port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  // The store need not have a power-of-two depth
  always_comb begin
    head_entry = '0;
    for (int e = 0; e < STORE; e++) begin
      if (read_index == INDEX_BITS'(e)) begin
        head_entry = store[e];
      end
    end
  end

  always_ff @(posedge port_clock) begin
    {miss_line, miss_tag} <= head_entry;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert ((32'(count) + 32'(push_count)) <= (STORE + 32'(port_load)))
        else $error("request queue overflow");
    end
  end

endmodule
