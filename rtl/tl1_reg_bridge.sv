// -----------------------------------------------------------------------------
// tl1_reg_bridge.sv    Register port handshake on reg_clk
// -----------------------------------------------------------------------------

module tl1_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_rst_async_n,
  input  logic        core_rst,
  input  logic        scan_mode,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Crossing to the core
  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_HOLD,
    BRIDGE_REQUEST
  } bridge_state_t;

  bridge_state_t state;
  bridge_state_t state_next;
  logic          acknowledge_sync;
  logic          acknowledge_flop;
  logic          acknowledge_hidden;
  logic          complete;
  logic          release_done;

  // ---------------------------------------------------------------------------
  // Acknowledge synchronizer
  // ---------------------------------------------------------------------------

  tl1_sync u_acknowledge_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // Handshake state
  // ---------------------------------------------------------------------------

  // core_rst is the reg_clk copy of the core reset, asserted as rst_n falls.
  // An acknowledge seen while it is in effect is not taken, so the request
  // stays up and the access is performed again after the reset. Only
  // acknowledge_flop decides on it: the rest of the bridge follows that flop,
  // so an rst_n edge at a reg_clk edge cannot split the decision.
  assign complete = (state == BRIDGE_REQUEST) && !acknowledge_flop && acknowledge_sync && !core_rst;

  // reg_ack falls as soon as reg_req does, because a core reset may already
  // have taken it down. The next access waits in BRIDGE_HOLD until the core's
  // acknowledge is seen low.
  assign release_done = acknowledge_flop && !reg_req;

  always_comb begin
    state_next = state;
    case (state)
      BRIDGE_IDLE: begin
        if (reg_req)
          state_next = BRIDGE_HOLD;
      end
      BRIDGE_HOLD: begin
        if (!acknowledge_sync)
          state_next = BRIDGE_REQUEST;
      end
      BRIDGE_REQUEST: begin
        if (release_done)
          state_next = BRIDGE_IDLE;
      end
      default: begin
        state_next = BRIDGE_IDLE;
      end
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      state <= BRIDGE_IDLE;
    else
      state <= state_next;
  end

  // ---------------------------------------------------------------------------
  // Request level
  // ---------------------------------------------------------------------------

  // Lowered at the edge that takes the acknowledge. If rst_n falls at that
  // edge and this flop alone sees the completion, the next edge raises the
  // level again while the core is still in reset.
  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      request <= 1'b0;
    else
      request <= (state_next == BRIDGE_REQUEST) && !complete && !acknowledge_flop;
  end

  // Held access, captured a cycle before the request rises
  always_ff @(posedge reg_clk) begin
    if (state == BRIDGE_IDLE && reg_req) begin
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge and read data
  // ---------------------------------------------------------------------------

  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      acknowledge_flop <= 1'b0;
    else if (complete)
      acknowledge_flop <= 1'b1;
    else if (release_done)
      acknowledge_flop <= 1'b0;
  end

  // A core reset hides an acknowledge already taken until reg_req falls. The
  // flop is low at the edge that takes the acknowledge, so reg_ack is then
  // high for at least one cycle.
  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      acknowledge_hidden <= 1'b0;
    else
      acknowledge_hidden <= acknowledge_flop && (acknowledge_hidden || core_rst);
  end

  // Read data is held in the core while its acknowledge is up. It is loaded
  // without core_rst, so that a read taken at an rst_n edge has all its bits.
  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      reg_rdata <= '0;
    else if ((state == BRIDGE_REQUEST) && !acknowledge_flop && acknowledge_sync && !request_write)
      reg_rdata <= response_data;
  end

  assign reg_ack = acknowledge_flop && !acknowledge_hidden && reg_rst_async_n;

  // ---------------------------------------------------------------------------
  // Protocol assertions
  // ---------------------------------------------------------------------------

  // A master may answer within a reg_clk cycle, so each property takes
  // reg_req as sampled at the edge that it refers to. In scan mode the
  // register inputs come from scanned neighbours and follow no protocol.

  // Master side, where a core reset may take reg_ack down after the master saw it
  logic access_open;

  assign access_open = reg_req && !reg_ack && !acknowledge_flop;

  assert property (@(posedge reg_clk) disable iff (reg_rst || scan_mode)
                   !$past(access_open) || reg_req || reg_ack)
    else $error("reg_req dropped before reg_ack");
  assert property (@(posedge reg_clk) disable iff (reg_rst || scan_mode)
                   !$past(access_open) || reg_ack ||
                   (({reg_write, reg_addr} == $past({reg_write, reg_addr})) &&
                    (!reg_write || reg_wdata == $past(reg_wdata))))
    else $error("reg_write, reg_addr or reg_wdata changed during an access");
  assert property (@(posedge reg_clk) disable iff (reg_rst || scan_mode)
                   !(reg_req && !$past(reg_req)) || !reg_ack)
    else $error("reg_req raised before reg_ack fell");

  // Block side
  assert property (@(posedge reg_clk) disable iff (reg_rst || scan_mode)
                   !(acknowledge_flop && !$past(acknowledge_flop)) || $past(reg_req))
    else $error("reg_ack raised without a request");
  assert property (@(posedge reg_clk) disable iff (reg_rst || scan_mode)
                   !$past(core_rst) || !reg_ack)
    else $error("reg_ack high during core reset");

endmodule
