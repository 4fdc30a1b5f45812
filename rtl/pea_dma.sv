// DMA channel: 64-bit requests into the data banks and one response for each, in order.
module pea_dma (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             open,           // array out of reset and not held for BIST

  // REQUEST AND RESPONSE PORTS
  input  logic             req_valid,
  output logic             req_ready,
  input  logic             req_write,
  input  logic [11:0]      req_addr,
  input  logic [63:0]      req_wdata,
  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic [63:0]      rsp_rdata,

  // BANK SIDE
  output logic [15:0]      bank_try,       // one-hot {PE, bank} of the head request
  output logic             bank_write,
  output logic [7:0]       bank_addr,
  output logic [63:0]      bank_wdata,
  input  logic             granted,        // the head request takes its bank at this edge
  input  logic [15:0][63:0] bank_rdata,

  output logic             idle
);

  localparam int          DEPTH = 4;
  localparam logic [2:0]  LIMIT = 3'd3;

  logic             accept;
  logic             pop;
  logic [2:0]       outstanding;    // accepted, response not yet taken
  logic [2:0]       outstanding_next;

  logic             head_valid;
  logic             head_load;
  logic             head_take;
  logic             head_from_spare;
  logic             head_valid_next;
  logic             head_clk;
  logic             spare_valid;
  logic             spare_load;
  logic             spare_valid_next;
  logic             spare_clk;
  logic             spare_write;
  logic [11:0]      spare_addr;
  logic [63:0]      spare_wdata;

  logic             read_valid;
  logic [15:0]      read_pick;
  logic [63:0]      read_data;

  logic [DEPTH-1:0]       queue_valid;
  logic [DEPTH-1:0]       queue_kept;
  logic [DEPTH-1:0]       queue_slot;
  logic [DEPTH-1:0][63:0] queue_data;

  assign accept = req_valid & req_ready;
  assign pop    = rsp_valid & rsp_ready;

  // CREDIT
  // req_ready comes from a register, so it cannot see this cycle's pop. A
  // request is accepted only while a response entry is free for it even if no
  // response is taken meanwhile, so a granted access never waits for room.
  assign outstanding_next = outstanding + {2'd0, accept} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
      req_ready   <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      req_ready   <= open & (outstanding_next <= LIMIT) & ~(head_valid_next & spare_valid_next);
    end
  end

  // REQUEST REGISTERS
  // The head request drives the bank multiplexers. A request accepted while
  // the head waits for its bank is kept in the spare register behind it.
  assign head_load        = granted | ~head_valid;
  assign head_from_spare  = spare_valid;
  assign head_take        = head_load & (spare_valid | accept);
  assign head_valid_next  = head_load ? (spare_valid | accept) : head_valid;
  assign spare_load       = accept & head_valid & ~granted;
  assign spare_valid_next = head_load ? 1'b0 : (spare_valid | spare_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // bank_try is nonzero only while the head is valid, so it changes only on a
  // new head or a grant. Both load the head, so the gated register always does.
  logic try_clk;

  clock_gate u_try_gate (
    .clk     (clk),
    .enable  (~rst_n | head_take | granted),
    .scan_en (scan_en),
    .gclk    (try_clk)
  );

  always_ff @(posedge try_clk) begin
    if (!rst_n) begin
      bank_try <= 16'd0;
    end else begin
      bank_try <= head_from_spare ? (16'd1 << spare_addr[11:8]) : ({15'd0, accept} << req_addr[11:8]);
    end
  end

  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_take),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_spare) begin
      bank_write <= spare_write;
      bank_addr  <= spare_addr[7:0];
      bank_wdata <= spare_wdata;
    end else begin
      bank_write <= req_write;
      bank_addr  <= req_addr[7:0];
      bank_wdata <= req_wdata;
    end
  end

  clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_write <= req_write;
    spare_addr  <= req_addr;
    spare_wdata <= req_wdata;
  end

  // READ DATA
  // A write leaves read_pick at zero, so its response data is zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= granted;
    end
  end

  // read_pick is nonzero only in the cycle after a grant.
  logic pick_clk;

  clock_gate u_pick_gate (
    .clk     (clk),
    .enable  (~rst_n | granted | read_valid),
    .scan_en (scan_en),
    .gclk    (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (!rst_n) begin
      read_pick <= 16'd0;
    end else begin
      read_pick <= bank_try & {16{granted & ~bank_write}};
    end
  end

  always_comb begin
    read_data = 64'd0;
    for (int m = 0; m < 16; m++) begin
      read_data = read_data | ({64{read_pick[m]}} & bank_rdata[m]);
    end
  end

  // RESPONSE QUEUE
  // Entry 0 drives the response port, and entries move down on a pop.
  assign queue_kept = pop ? {1'b0, queue_valid[DEPTH-1:1]} : queue_valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic entry_clk;
    logic entry_load;

    if (i == 0) begin : g_first
      assign queue_slot[i] = read_valid & ~queue_kept[i];
    end else begin : g_next
      assign queue_slot[i] = read_valid & ~queue_kept[i] & queue_kept[i-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[i] <= 1'b0;
      end else begin
        queue_valid[i] <= queue_kept[i] | queue_slot[i];
      end
    end

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_load),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    if (i == DEPTH - 1) begin : g_top
      assign entry_load = queue_slot[i];

      always_ff @(posedge entry_clk) begin
        queue_data[i] <= read_data;
      end
    end else begin : g_shift
      assign entry_load = queue_slot[i] | (pop & queue_valid[i+1]);

      always_ff @(posedge entry_clk) begin
        queue_data[i] <= queue_slot[i] ? read_data : queue_data[i+1];
      end
    end
  end

  assign rsp_valid = queue_valid[0];
  assign rsp_rdata = queue_data[0];

  assign idle = ~head_valid & ~read_valid;

endmodule
