// Memory BIST: March C- on all 24 macros in parallel after the array has drained.
module pea_bist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              ring_request,      // clk_ring level
  input  logic              ring_clear,        // clk_ring level

  // DRAIN
  input  logic              quiet,
  input  logic              dma_idle,
  output logic              hold,              // flag_ready and DMA readies low

  // MACRO ACCESS
  output logic              run,
  output logic              line_ce,
  output logic              we,
  output logic [7:0]        addr,
  output logic              data,
  input  logic [15:0][63:0] bank_rdata,        // index 2p + bank
  input  logic [7:0][255:0] line_rdata,

  // STATUS
  output logic              ack,
  output logic              busy,
  output logic              done,
  output logic              stopped,
  output logic [23:0]       fail               // 3p bank 0, 3p + 1 bank 1, 3p + 2 line
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    MARCH,
    LAST,
    CLOSE,
    FINISH
  } state_t;

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] FINAL_ELEMENT = 3'd5;

  logic       request;
  logic       clear_seen;
  logic       start;
  state_t     state;
  logic [2:0] element;
  logic       second;          // second operation at this address
  logic       reading;
  logic       down;
  logic       address_end;
  logic       element_end;

  logic       bank_check;
  logic       line_check;
  logic       expect_one;
  logic [23:0] mismatch;

  // REQUEST
  // The copy of the request keeps loading during rst_n, so a request that is
  // still high after a core reset, or that falls in a ring reset, starts nothing.
  sync_2ff u_request_sync (
    .clk   (clk),
    .d     (ring_request),
    .q     (request)
  );

  always_ff @(posedge clk) begin
    ack <= request;
  end

  assign start = rst_n & request & ~ack & (state == IDLE);
  assign hold  = start | (state == DRAIN) | (state == MARCH);

  // STOPPED RUN
  // A core reset can end a run within one clk cycle, which the ring's
  // synchronizers may never sample, so stopped is a level that rst_n leaves
  // alone. It stands until the next start, so a run stopped soon after an
  // earlier one is never merged with it. A ring reset clears it through
  // ring_clear, which takes priority over a stop.
  sync_2ff u_clear_sync (
    .clk   (clk),
    .d     (ring_clear),
    .q     (clear_seen)
  );

  always_ff @(posedge clk) begin
    if (clear_seen | start) begin
      stopped <= 1'b0;
    end else if (!rst_n & busy) begin
      stopped <= 1'b1;
    end
  end

  // SEQUENCE
  assign reading     = (element != 3'd0) & ~second;
  assign down        = (element == 3'd3) | (element == 3'd4);
  assign address_end = down ? (addr == 8'd0) : (addr == 8'd255);
  assign element_end = address_end & (second | (element == 3'd0) | (element == FINAL_ELEMENT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy  <= 1'b0;
      done  <= 1'b0;
      run   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            busy  <= 1'b1;
            done  <= 1'b0;
          end
        end
        DRAIN: begin
          if (quiet & dma_idle) begin
            state <= MARCH;
            run   <= 1'b1;
          end
        end
        MARCH: begin
          if (element_end & (element == FINAL_ELEMENT)) begin
            state <= LAST;
            run   <= 1'b0;
          end
        end
        LAST: begin
          state <= CLOSE;
        end
        // done rises one cycle after the last compare has reached the fail
        // bits, so that the ring never sees done ahead of a fail bit.
        CLOSE: begin
          state <= FINISH;
          done  <= 1'b1;
        end
        default: begin
          state <= IDLE;
          busy  <= 1'b0;
        end
      endcase
    end
  end

  // The sequence is read only in MARCH and is cleared on the way in, so it is
  // clocked from the start to the end of a run and during rst_n.
  logic sequence_clk;

  clock_gate u_sequence_gate (
    .clk     (clk),
    .enable  (~rst_n | busy),
    .scan_en (scan_en),
    .gclk    (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (state != MARCH) begin
      element <= 3'd0;
      second  <= 1'b0;
      addr    <= 8'd0;
    end else if (element_end) begin
      element <= element + 3'd1;
      second  <= 1'b0;
      addr    <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
    end else if ((element == 3'd0) | (element == FINAL_ELEMENT) | second) begin
      second  <= 1'b0;
      addr    <= down ? (addr - 8'd1) : (addr + 8'd1);
    end else begin
      second  <= 1'b1;
    end
  end

  // MACRO CONTROLS
  // The line memories have 64 words, so they take part only while address
  // bits [7:6] are zero and finish each element inside the banks' pass.
  assign we      = ~reading;
  assign data    = element[0];
  assign line_ce = run & (addr[7:6] == 2'd0);

  // COMPARE
  // Read data is compared in the cycle after the read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_check <= 1'b0;
      line_check <= 1'b0;
    end else begin
      bank_check <= run & reading;
      line_check <= line_ce & reading;
    end
  end

  logic expect_clk;
  logic fail_clk;

  clock_gate u_expect_gate (
    .clk     (clk),
    .enable  (run),
    .scan_en (scan_en),
    .gclk    (expect_clk)
  );

  always_ff @(posedge expect_clk) begin
    expect_one <= (element == 3'd2) | (element == 3'd4);
  end

  for (genvar p = 0; p < 8; p++) begin : g_pe
    assign mismatch[3*p]     = bank_check & (bank_rdata[2*p] != {64{expect_one}});
    assign mismatch[3*p + 1] = bank_check & (bank_rdata[2*p + 1] != {64{expect_one}});
    assign mismatch[3*p + 2] = line_check & (line_rdata[p] != {256{expect_one}});
  end

  // The fail bits change only on a reset, a start or a compare.
  clock_gate u_fail_gate (
    .clk     (clk),
    .enable  (~rst_n | start | bank_check | line_check),
    .scan_en (scan_en),
    .gclk    (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    if (!rst_n | start) begin
      fail <= 24'd0;
    end else begin
      fail <= fail | mismatch;
    end
  end

endmodule
