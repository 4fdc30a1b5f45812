// Register ring on clk_ring: status capture, serial shift and the two control bits.
module pea_ring (
  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  output logic        ring_so,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,

  // CORE STATUS (clk)
  input  logic        bist_ack,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_stopped,
  input  logic [7:0]  conflict,
  input  logic [23:0] fail,

  // CONTROL BITS
  output logic        bist_request,
  output logic        bist_clear,
  output logic        conflict_clear
);

  localparam int         STATUS_BITS = 35;
  localparam logic [3:0] RING_MARK   = 4'b1010;

  logic [STATUS_BITS-1:0] status_core;
  logic [STATUS_BITS-1:0] status;
  logic                   ack_seen;
  logic                   busy_seen;
  logic                   done_seen;
  logic                   stopped_seen;
  logic                   clear_last;
  logic                   aborted;
  logic [39:0]            chain;

  // STATUS SYNCHRONIZERS
  // They are not reset, so a capture right after a ring reset reads the core's
  // status, which the ring reset must leave alone.
  assign status_core = {fail, conflict, bist_done, bist_busy, bist_ack};

  for (genvar i = 0; i < STATUS_BITS; i++) begin : g_sync
    sync_2ff u_sync (
      .clk   (clk_ring),
      .d     (status_core[i]),
      .q     (status[i])
    );
  end

  assign ack_seen  = status[0];
  assign busy_seen = status[1];
  assign done_seen = status[2];

  // ABORTED RUN
  // The core's stopped flag is a level like the other status bits. A ring
  // reset clears it in the core through bist_clear, and aborted stays low
  // for the two edges after the reset, until the synchronizer holds a value
  // that the core sampled after the clear.
  sync_2ff u_stopped_sync (
    .clk   (clk_ring),
    .d     (bist_stopped),
    .q     (stopped_seen)
  );

  always_ff @(posedge clk_ring) begin
    bist_clear <= ~ring_rst_n;
    clear_last <= bist_clear;
  end

  assign aborted = stopped_seen & ~bist_clear & ~clear_last;

  // SHIFT REGISTER
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      chain <= 40'd0;
    end else if (ring_capture) begin
      chain <= {RING_MARK, status[STATUS_BITS-1:3], aborted, done_seen, busy_seen, ack_seen};
    end else if (ring_shift) begin
      chain <= {ring_si, chain[39:1]};
    end
  end

  assign ring_so = chain[0];

  // UPDATE REGISTER
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      bist_request   <= 1'b0;
      conflict_clear <= 1'b0;
    end else if (ring_update & ~ring_capture & ~ring_shift) begin
      bist_request   <= chain[0];
      conflict_clear <= chain[1];
    end
  end

endmodule
