// -----------------------------------------------------------------------------
// tl1.sv    Texture L1 cache and texel reorder buffer
// -----------------------------------------------------------------------------

module tl1 (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         tck,
  input  logic         trst_n,

  // Request
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [23:0]  req_line0,
  input  logic [23:0]  req_line1,
  input  logic [111:0] req_select,
  input  logic [15:0]  req_tag,

  // Texel output
  output logic         tex_valid,
  input  logic         tex_ready,
  output logic [15:0]  tex_tag,
  output logic [511:0] tex_data,

  // Miss request
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [23:0]  miss_line,
  output logic [15:0]  miss_tag,

  // Fill
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_mode
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst;
  logic core_rst_async_n;
  logic reg_rst;
  logic reg_rst_async_n;

  tl1_reset_sync u_core_reset (
    .clk           (clk),
    .reset_n       (rst_n),
    .scan_mode     (scan_mode),
    .reset         (core_rst),
    .reset_async_n (core_rst_async_n)
  );

  tl1_reset_sync u_reg_reset (
    .clk           (reg_clk),
    .reset_n       (reg_rst_n),
    .scan_mode     (scan_mode),
    .reset         (reg_rst),
    .reset_async_n (reg_rst_async_n)
  );

  // Core reset copies in reg_clk and tck
  // rst_n asserts each copy at once, ahead of any acknowledge or done level
  // already in its domain's synchronizer, so that no register access and no
  // BIST status from before the reset is taken once the core resets.
  logic core_rst_reg;
  logic core_rst_reg_async_n;
  logic core_rst_tck;
  logic core_rst_tck_async_n;

  tl1_reset_sync u_core_reset_reg (
    .clk           (reg_clk),
    .reset_n       (rst_n),
    .scan_mode     (scan_mode),
    .reset         (core_rst_reg),
    .reset_async_n (core_rst_reg_async_n)
  );

  tl1_reset_sync u_core_reset_tck (
    .clk           (tck),
    .reset_n       (rst_n),
    .scan_mode     (scan_mode),
    .reset         (core_rst_tck),
    .reset_async_n (core_rst_tck_async_n)
  );

  // ---------------------------------------------------------------------------
  // Front: lookup, allocation, miss and fill
  // ---------------------------------------------------------------------------

  logic                   rob_full;
  logic [6:0]             rob_tail;
  logic [6:0]             rob_head;
  logic                   rob_alloc;
  logic [15:0]            rob_alloc_tag;
  logic                   hit_valid;
  logic                   hit_ready;
  tl1_pkg::quad_t         hit_quad;
  logic                   replay_valid;
  logic                   replay_ready;
  tl1_pkg::quad_t         replay_quad;
  logic                   release_valid;
  logic [5:0]             release_slot0;
  logic [5:0]             release_slot1;
  logic [1:0]             release_named;
  logic                   fill_write_next;
  logic                   fill_write;
  logic [7:0]             fill_write_row;
  logic [511:0]           fill_write_data;
  logic                   policy_random;
  logic [1:0]             event_line_hit;
  logic [1:0]             event_line_miss;
  logic                   event_stall_rob;
  logic                   event_stall_missq;
  logic                   event_stall_bank;
  logic                   event_stall_output;

  tl1_front u_front (
    .clk               (clk),
    .core_rst          (core_rst),
    .core_rst_async_n  (core_rst_async_n),
    .scan_en           (scan_en),
    .mbist_mode        (mbist_mode),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_line0         (req_line0),
    .req_line1         (req_line1),
    .req_select        (req_select),
    .req_tag           (req_tag),
    .miss_valid        (miss_valid),
    .miss_ready        (miss_ready),
    .miss_line         (miss_line),
    .miss_tag          (miss_tag),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_data         (fill_data),
    .rob_full          (rob_full),
    .rob_tail          (rob_tail),
    .rob_head          (rob_head),
    .rob_alloc         (rob_alloc),
    .rob_alloc_tag     (rob_alloc_tag),
    .hit_valid         (hit_valid),
    .hit_ready         (hit_ready),
    .hit_quad          (hit_quad),
    .replay_valid      (replay_valid),
    .replay_ready      (replay_ready),
    .replay_quad       (replay_quad),
    .release_valid     (release_valid),
    .release_slot0     (release_slot0),
    .release_slot1     (release_slot1),
    .release_named     (release_named),
    .fill_write_next   (fill_write_next),
    .fill_write        (fill_write),
    .fill_write_row    (fill_write_row),
    .fill_write_data   (fill_write_data),
    .policy_random     (policy_random),
    .event_line_hit    (event_line_hit),
    .event_line_miss   (event_line_miss),
    .event_stall_rob   (event_stall_rob),
    .event_stall_missq (event_stall_missq)
  );

  // ---------------------------------------------------------------------------
  // Back: passes, reorder buffer and texel output
  // ---------------------------------------------------------------------------

  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][127:0] bank_wdata;
  logic [3:0][127:0] bank_rdata;
  logic [7:0]        rob_wen;
  logic [6:0]        rob_waddr;
  logic [7:0][63:0]  rob_wdata;
  logic [7:0][63:0]  rob_wmask;
  logic              rob_ren;
  logic [6:0]        rob_raddr;
  logic [7:0][63:0]  rob_rdata;

  tl1_back u_back (
    .clk                (clk),
    .core_rst           (core_rst),
    .core_rst_async_n   (core_rst_async_n),
    .scan_en            (scan_en),
    .mbist_mode         (mbist_mode),
    .rob_full           (rob_full),
    .rob_tail           (rob_tail),
    .rob_head           (rob_head),
    .rob_alloc          (rob_alloc),
    .rob_alloc_tag      (rob_alloc_tag),
    .hit_valid          (hit_valid),
    .hit_ready          (hit_ready),
    .hit_quad           (hit_quad),
    .replay_valid       (replay_valid),
    .replay_ready       (replay_ready),
    .replay_quad        (replay_quad),
    .release_valid      (release_valid),
    .release_slot0      (release_slot0),
    .release_slot1      (release_slot1),
    .release_named      (release_named),
    .fill_write_next    (fill_write_next),
    .fill_write         (fill_write),
    .fill_write_row     (fill_write_row),
    .fill_write_data    (fill_write_data),
    .bank_ce            (bank_ce),
    .bank_we            (bank_we),
    .bank_addr          (bank_addr),
    .bank_wdata         (bank_wdata),
    .bank_rdata         (bank_rdata),
    .rob_wen            (rob_wen),
    .rob_waddr          (rob_waddr),
    .rob_wdata          (rob_wdata),
    .rob_wmask          (rob_wmask),
    .rob_ren            (rob_ren),
    .rob_raddr          (rob_raddr),
    .rob_rdata          (rob_rdata),
    .tex_valid          (tex_valid),
    .tex_ready          (tex_ready),
    .tex_tag            (tex_tag),
    .tex_data           (tex_data),
    .event_stall_bank   (event_stall_bank),
    .event_stall_output (event_stall_output)
  );

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic         bist_bank_ce;
  logic         bist_bank_we;
  logic [7:0]   bist_bank_addr;
  logic [127:0] bist_bank_wdata;
  logic         bist_rob_wen;
  logic [6:0]   bist_rob_waddr;
  logic [63:0]  bist_rob_wdata;
  logic [63:0]  bist_rob_wmask;
  logic         bist_rob_ren;
  logic [6:0]   bist_rob_raddr;

  tl1_bank_ram u_bank0 (
    .clk        (clk),
    .mbist_mode (mbist_mode),
    .func_ce    (bank_ce[0]),
    .func_we    (bank_we[0]),
    .func_addr  (bank_addr[0]),
    .func_wdata (bank_wdata[0]),
    .bist_ce    (bist_bank_ce),
    .bist_we    (bist_bank_we),
    .bist_addr  (bist_bank_addr),
    .bist_wdata (bist_bank_wdata),
    .read_data  (bank_rdata[0])
  );

  tl1_bank_ram u_bank1 (
    .clk        (clk),
    .mbist_mode (mbist_mode),
    .func_ce    (bank_ce[1]),
    .func_we    (bank_we[1]),
    .func_addr  (bank_addr[1]),
    .func_wdata (bank_wdata[1]),
    .bist_ce    (bist_bank_ce),
    .bist_we    (bist_bank_we),
    .bist_addr  (bist_bank_addr),
    .bist_wdata (bist_bank_wdata),
    .read_data  (bank_rdata[1])
  );

  tl1_bank_ram u_bank2 (
    .clk        (clk),
    .mbist_mode (mbist_mode),
    .func_ce    (bank_ce[2]),
    .func_we    (bank_we[2]),
    .func_addr  (bank_addr[2]),
    .func_wdata (bank_wdata[2]),
    .bist_ce    (bist_bank_ce),
    .bist_we    (bist_bank_we),
    .bist_addr  (bist_bank_addr),
    .bist_wdata (bist_bank_wdata),
    .read_data  (bank_rdata[2])
  );

  tl1_bank_ram u_bank3 (
    .clk        (clk),
    .mbist_mode (mbist_mode),
    .func_ce    (bank_ce[3]),
    .func_we    (bank_we[3]),
    .func_addr  (bank_addr[3]),
    .func_wdata (bank_wdata[3]),
    .bist_ce    (bist_bank_ce),
    .bist_we    (bist_bank_we),
    .bist_addr  (bist_bank_addr),
    .bist_wdata (bist_bank_wdata),
    .read_data  (bank_rdata[3])
  );

  tl1_rob_ram u_rob0 (
    .clk        (clk),
    .mbist_mode (mbist_mode),
    .func_wen   (rob_wen[0]),
    .func_waddr (rob_waddr),
    .func_wdata (rob_wdata[0]),
    .func_wmask (rob_wmask[0]),
    .func_ren   (rob_ren),
    .func_raddr (rob_raddr),
    .bist_wen   (bist_rob_wen),
    .bist_waddr (bist_rob_waddr),
    .bist_wdata (bist_rob_wdata),
    .bist_wmask (bist_rob_wmask),
    .bist_ren   (bist_rob_ren),
    .bist_raddr (bist_rob_raddr),
    .read_data  (rob_rdata[0])
  );

  tl1_rob_ram u_rob1 (
    .clk        (clk),
    .mbist_mode (mbist_mode),
    .func_wen   (rob_wen[1]),
    .func_waddr (rob_waddr),
    .func_wdata (rob_wdata[1]),
    .func_wmask (rob_wmask[1]),
    .func_ren   (rob_ren),
    .func_raddr (rob_raddr),
    .bist_wen   (bist_rob_wen),
    .bist_waddr (bist_rob_waddr),
    .bist_wdata (bist_rob_wdata),
    .bist_wmask (bist_rob_wmask),
    .bist_ren   (bist_rob_ren),
    .bist_raddr (bist_rob_raddr),
    .read_data  (rob_rdata[1])
  );

  tl1_rob_ram u_rob2 (
    .clk        (clk),
    .mbist_mode (mbist_mode),
    .func_wen   (rob_wen[2]),
    .func_waddr (rob_waddr),
    .func_wdata (rob_wdata[2]),
    .func_wmask (rob_wmask[2]),
    .func_ren   (rob_ren),
    .func_raddr (rob_raddr),
    .bist_wen   (bist_rob_wen),
    .bist_waddr (bist_rob_waddr),
    .bist_wdata (bist_rob_wdata),
    .bist_wmask (bist_rob_wmask),
    .bist_ren   (bist_rob_ren),
    .bist_raddr (bist_rob_raddr),
    .read_data  (rob_rdata[2])
  );

  tl1_rob_ram u_rob3 (
    .clk        (clk),
    .mbist_mode (mbist_mode),
    .func_wen   (rob_wen[3]),
    .func_waddr (rob_waddr),
    .func_wdata (rob_wdata[3]),
    .func_wmask (rob_wmask[3]),
    .func_ren   (rob_ren),
    .func_raddr (rob_raddr),
    .bist_wen   (bist_rob_wen),
    .bist_waddr (bist_rob_waddr),
    .bist_wdata (bist_rob_wdata),
    .bist_wmask (bist_rob_wmask),
    .bist_ren   (bist_rob_ren),
    .bist_raddr (bist_rob_raddr),
    .read_data  (rob_rdata[3])
  );

  tl1_rob_ram u_rob4 (
    .clk        (clk),
    .mbist_mode (mbist_mode),
    .func_wen   (rob_wen[4]),
    .func_waddr (rob_waddr),
    .func_wdata (rob_wdata[4]),
    .func_wmask (rob_wmask[4]),
    .func_ren   (rob_ren),
    .func_raddr (rob_raddr),
    .bist_wen   (bist_rob_wen),
    .bist_waddr (bist_rob_waddr),
    .bist_wdata (bist_rob_wdata),
    .bist_wmask (bist_rob_wmask),
    .bist_ren   (bist_rob_ren),
    .bist_raddr (bist_rob_raddr),
    .read_data  (rob_rdata[4])
  );

  tl1_rob_ram u_rob5 (
    .clk        (clk),
    .mbist_mode (mbist_mode),
    .func_wen   (rob_wen[5]),
    .func_waddr (rob_waddr),
    .func_wdata (rob_wdata[5]),
    .func_wmask (rob_wmask[5]),
    .func_ren   (rob_ren),
    .func_raddr (rob_raddr),
    .bist_wen   (bist_rob_wen),
    .bist_waddr (bist_rob_waddr),
    .bist_wdata (bist_rob_wdata),
    .bist_wmask (bist_rob_wmask),
    .bist_ren   (bist_rob_ren),
    .bist_raddr (bist_rob_raddr),
    .read_data  (rob_rdata[5])
  );

  tl1_rob_ram u_rob6 (
    .clk        (clk),
    .mbist_mode (mbist_mode),
    .func_wen   (rob_wen[6]),
    .func_waddr (rob_waddr),
    .func_wdata (rob_wdata[6]),
    .func_wmask (rob_wmask[6]),
    .func_ren   (rob_ren),
    .func_raddr (rob_raddr),
    .bist_wen   (bist_rob_wen),
    .bist_waddr (bist_rob_waddr),
    .bist_wdata (bist_rob_wdata),
    .bist_wmask (bist_rob_wmask),
    .bist_ren   (bist_rob_ren),
    .bist_raddr (bist_rob_raddr),
    .read_data  (rob_rdata[6])
  );

  tl1_rob_ram u_rob7 (
    .clk        (clk),
    .mbist_mode (mbist_mode),
    .func_wen   (rob_wen[7]),
    .func_waddr (rob_waddr),
    .func_wdata (rob_wdata[7]),
    .func_wmask (rob_wmask[7]),
    .func_ren   (rob_ren),
    .func_raddr (rob_raddr),
    .bist_wen   (bist_rob_wen),
    .bist_waddr (bist_rob_waddr),
    .bist_wdata (bist_rob_wdata),
    .bist_wmask (bist_rob_wmask),
    .bist_ren   (bist_rob_ren),
    .bist_raddr (bist_rob_raddr),
    .read_data  (rob_rdata[7])
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  logic        register_request;
  logic        register_write;
  logic [5:0]  register_addr;
  logic [31:0] register_wdata;
  logic        register_acknowledge;
  logic [31:0] register_response;

  tl1_reg_bridge u_reg_bridge (
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .reg_rst_async_n (reg_rst_async_n),
    .core_rst        (core_rst_reg),
    .scan_mode       (scan_mode),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (register_request),
    .request_write   (register_write),
    .request_addr    (register_addr),
    .request_wdata   (register_wdata),
    .acknowledge     (register_acknowledge),
    .response_data   (register_response)
  );

  tl1_reg_file u_reg_file (
    .clk                (clk),
    .core_rst           (core_rst),
    .request            (register_request),
    .request_write      (register_write),
    .request_addr       (register_addr),
    .request_wdata      (register_wdata),
    .acknowledge        (register_acknowledge),
    .response_data      (register_response),
    .event_line_hit     (event_line_hit),
    .event_line_miss    (event_line_miss),
    .event_stall_rob    (event_stall_rob),
    .event_stall_missq  (event_stall_missq),
    .event_stall_bank   (event_stall_bank),
    .event_stall_output (event_stall_output),
    .policy_random      (policy_random)
  );

  // ---------------------------------------------------------------------------
  // Test access port and memory BIST
  // ---------------------------------------------------------------------------

  logic        mbist_start;
  logic        mbist_done;
  logic [11:0] mbist_fail;

  tl1_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .core_rst    (core_rst_tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  tl1_mbist u_mbist (
    .clk        (clk),
    .core_rst   (core_rst),
    .mbist_mode (mbist_mode),
    .start      (mbist_start),
    .done       (mbist_done),
    .fail       (mbist_fail),
    .bank_ce    (bist_bank_ce),
    .bank_we    (bist_bank_we),
    .bank_addr  (bist_bank_addr),
    .bank_wdata (bist_bank_wdata),
    .bank_rdata (bank_rdata),
    .rob_wen    (bist_rob_wen),
    .rob_waddr  (bist_rob_waddr),
    .rob_wdata  (bist_rob_wdata),
    .rob_wmask  (bist_rob_wmask),
    .rob_ren    (bist_rob_ren),
    .rob_raddr  (bist_rob_raddr),
    .rob_rdata  (rob_rdata)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after placement, which also connects scan_in
  assign scan_out = '0;

endmodule
