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
  input  logic        bist_stop,
  input  logic [7:0]  conflict,
  input  logic [23:0] fail,

  // CONTROL BITS
  output logic        bist_request,
  output logic        bist_release,
  output logic        conflict_clear
);

  localparam int         STATUS_BITS = 35;
  localparam logic [3:0] RING_MARK   = 4'b1010;

  logic [STATUS_BITS-1:0] status_core;
  logic [STATUS_BITS-1:0] status;
  logic                   ack_seen;
  logic                   busy_seen;
  logic                   done_seen;
  logic                   busy_last;
  logic                   stop_seen;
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
  // The core holds a stopped run's flag until bist_release returns it. The
  // release is high through a ring reset too, so the core drops a stop that
  // the reset has cleared, and a flag left high across the reset sets nothing.
  sync_2ff u_stop_sync (
    .clk   (clk_ring),
    .d     (bist_stop),
    .q     (stop_seen)
  );

  always_ff @(posedge clk_ring) begin
    bist_release <= ~ring_rst_n | stop_seen;
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      busy_last <= 1'b0;
      aborted   <= 1'b0;
    end else begin
      busy_last <= busy_seen;
      if (stop_seen & ~bist_release) begin
        aborted <= 1'b1;
      end else if (busy_seen & ~busy_last) begin
        aborted <= 1'b0;
      end
    end
  end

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
