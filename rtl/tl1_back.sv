// -----------------------------------------------------------------------------
// tl1_back.sv    Bank passes, reorder buffer and texel output
// -----------------------------------------------------------------------------

module tl1_back
  import tl1_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   core_rst,
  input  logic                                   core_rst_async_n,
  input  logic                                   scan_en,
  input  logic                                   mbist_mode,

  output logic                                   rob_full,
  output logic [6:0]                             rob_tail,
  output logic [6:0]                             rob_head,
  input  logic                                   rob_alloc,
  input  logic [15:0]                            rob_alloc_tag,

  input  logic                                   hit_valid,
  output logic                                   hit_ready,
  input  tl1_pkg::quad_t                         hit_quad,
  input  logic                                   replay_valid,
  output logic                                   replay_ready,
  input  tl1_pkg::quad_t                         replay_quad,

  output logic                                   release_valid,
  output logic [5:0]                             release_slot0,
  output logic [5:0]                             release_slot1,
  output logic [1:0]                             release_named,

  input  logic                                   fill_write_next,
  input  logic                                   fill_write,
  input  logic [7:0]                             fill_write_row,
  input  logic [511:0]                           fill_write_data,

  output logic [3:0]                             bank_ce,
  output logic [3:0]                             bank_we,
  output logic [3:0][7:0]                        bank_addr,
  output logic [3:0][127:0]                      bank_wdata,
  input  logic [3:0][127:0]                      bank_rdata,

  output logic [7:0]                             rob_wen,
  output logic [6:0]                             rob_waddr,
  output logic [7:0][63:0]                       rob_wdata,
  output logic [7:0][63:0]                       rob_wmask,
  output logic                                   rob_ren,
  output logic [6:0]                             rob_raddr,
  input  logic [7:0][63:0]                       rob_rdata,

  output logic                                   tex_valid,
  input  logic                                   tex_ready,
  output logic [15:0]                            tex_tag,
  output logic [511:0]                           tex_data,

  output logic                                   event_stall_bank,
  output logic                                   event_stall_output
);

  // ---------------------------------------------------------------------------
  // P: pass planning
  // ---------------------------------------------------------------------------

  logic                                pass_valid;
  logic [BANKS-1:0]                    pass_bank_read;
  logic [BANKS-1:0][BANK_ROW_BITS-1:0] pass_row;
  logic [LANES-1:0]                    pass_mask;
  logic [LANES-1:0][3:0]               pass_lane_select;
  logic [ROB_BITS-1:0]                 pass_slot;
  logic                                pass_first;
  logic                                pass_last;
  logic [SLOT_BITS-1:0]                pass_line_slot0;
  logic [SLOT_BITS-1:0]                pass_line_slot1;
  logic [1:0]                          pass_named;

  tl1_pass_plan u_pass_plan (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .hit_valid        (hit_valid),
    .hit_ready        (hit_ready),
    .hit_quad         (hit_quad),
    .replay_valid     (replay_valid),
    .replay_ready     (replay_ready),
    .replay_quad      (replay_quad),
    .fill_write_next  (fill_write_next),
    .pass_valid       (pass_valid),
    .pass_bank_read   (pass_bank_read),
    .pass_row         (pass_row),
    .pass_mask        (pass_mask),
    .pass_lane_select (pass_lane_select),
    .pass_slot        (pass_slot),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .pass_line_slot0  (pass_line_slot0),
    .pass_line_slot1  (pass_line_slot1),
    .pass_named       (pass_named),
    .event_stall_bank (event_stall_bank)
  );

  // ---------------------------------------------------------------------------
  // B: bank access
  // ---------------------------------------------------------------------------

  logic                                read_valid;
  logic [LANES-1:0]                    read_mask;
  logic [LANES-1:0][3:0]               read_lane_select;
  logic [ROB_BITS-1:0]                 read_slot;
  logic                                read_first;
  logic                                read_last;

  tl1_bank_ctrl u_bank_ctrl (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .pass_valid       (pass_valid),
    .pass_bank_read   (pass_bank_read),
    .pass_row         (pass_row),
    .pass_mask        (pass_mask),
    .pass_lane_select (pass_lane_select),
    .pass_slot        (pass_slot),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .pass_line_slot0  (pass_line_slot0),
    .pass_line_slot1  (pass_line_slot1),
    .pass_named       (pass_named),
    .fill_write       (fill_write),
    .fill_write_row   (fill_write_row),
    .fill_write_data  (fill_write_data),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .release_valid    (release_valid),
    .release_slot0    (release_slot0),
    .release_slot1    (release_slot1),
    .release_named    (release_named),
    .read_valid       (read_valid),
    .read_mask        (read_mask),
    .read_lane_select (read_lane_select),
    .read_slot        (read_slot),
    .read_first       (read_first),
    .read_last        (read_last)
  );

  // ---------------------------------------------------------------------------
  // X: crossbar
  // ---------------------------------------------------------------------------

  logic                                x_valid;
  logic [LANES-1:0][TEXEL_BITS-1:0]    x_data;
  logic [LANES-1:0]                    x_mask;
  logic [ROB_BITS-1:0]                 x_slot;
  logic                                x_first;
  logic                                x_last;

  tl1_crossbar u_crossbar (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_mask        (read_mask),
    .read_lane_select (read_lane_select),
    .read_slot        (read_slot),
    .read_first       (read_first),
    .read_last        (read_last),
    .bank_rdata       (bank_rdata),
    .x_valid          (x_valid),
    .x_data           (x_data),
    .x_mask           (x_mask),
    .x_slot           (x_slot),
    .x_first          (x_first),
    .x_last           (x_last)
  );

  // ---------------------------------------------------------------------------
  // W: reorder state and pass writes
  // ---------------------------------------------------------------------------

  logic                                retire;
  logic                                rob_empty;
  logic                                head_complete;
  logic [QUAD_TAG-1:0]                 head_tag;

  tl1_rob u_rob (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .rob_alloc     (rob_alloc),
    .rob_alloc_tag (rob_alloc_tag),
    .rob_full      (rob_full),
    .rob_tail      (rob_tail),
    .x_valid       (x_valid),
    .x_data        (x_data),
    .x_mask        (x_mask),
    .x_slot        (x_slot),
    .x_last        (x_last),
    .retire        (retire),
    .rob_empty     (rob_empty),
    .rob_head      (rob_head),
    .head_complete (head_complete),
    .head_tag      (head_tag),
    .rob_wen       (rob_wen),
    .rob_waddr     (rob_waddr),
    .rob_wdata     (rob_wdata),
    .rob_wmask     (rob_wmask)
  );

  // ---------------------------------------------------------------------------
  // D: retire read and head merge
  // ---------------------------------------------------------------------------

  logic [1:0]                          out_count;
  logic                                load_valid;
  logic [QUAD_TAG-1:0]                 load_tag;
  logic                                merge_valid;
  logic                                merge_open;
  logic                                merge_close;

  tl1_retire u_retire (
    .clk           (clk),
    .core_rst      (core_rst),
    .x_valid       (x_valid),
    .x_slot        (x_slot),
    .x_first       (x_first),
    .x_last        (x_last),
    .rob_empty     (rob_empty),
    .rob_head      (rob_head),
    .head_complete (head_complete),
    .head_tag      (head_tag),
    .out_count     (out_count),
    .rob_ren       (rob_ren),
    .rob_raddr     (rob_raddr),
    .retire        (retire),
    .load_valid    (load_valid),
    .load_tag      (load_tag),
    .merge_valid   (merge_valid),
    .merge_open    (merge_open),
    .merge_close   (merge_close)
  );

  // ---------------------------------------------------------------------------
  // O: output queue
  // ---------------------------------------------------------------------------

  tl1_out_queue u_out_queue (
    .clk              (clk),
    .core_rst         (core_rst),
    .core_rst_async_n (core_rst_async_n),
    .scan_en          (scan_en),
    .mbist_mode       (mbist_mode),
    .load_valid       (load_valid),
    .load_tag         (load_tag),
    .load_data        (rob_rdata),
    .merge_valid      (merge_valid),
    .merge_open       (merge_open),
    .merge_close      (merge_close),
    .merge_tag        (head_tag),
    .merge_mask       (x_mask),
    .merge_data       (x_data),
    .out_count        (out_count),
    .tex_valid        (tex_valid),
    .tex_ready        (tex_ready),
    .tex_tag          (tex_tag),
    .tex_data         (tex_data)
  );

  assign event_stall_output = tex_valid && !tex_ready;

endmodule
