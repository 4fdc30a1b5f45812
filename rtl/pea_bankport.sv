// Data bank ports at the south pins, shared by the load and store units with the store first.
module pea_bankport (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         load_request,
  input  logic [9:1]   load_addr,
  output logic         load_drop,

  input  logic         store_request,
  input  logic [9:1]   store_addr,
  input  logic [63:0]  store_data,

  output logic [7:0]   bank0_addr,
  output logic         bank0_ce,
  output logic         bank0_we,
  output logic [63:0]  bank0_wdata,
  output logic [7:0]   bank1_addr,
  output logic         bank1_ce,
  output logic         bank1_we,
  output logic [63:0]  bank1_wdata,

  output logic         bank_conflict
);

  logic        conflict;
  logic [1:0]  load_on;
  logic [1:0]  store_on;
  logic [1:0]  bank_access;
  logic [63:0] wdata;
  logic        data_clk;

  // ARBITRATION
  assign conflict  = load_request & store_request & (load_addr[9] == store_addr[9]);
  assign load_drop = conflict;

  assign load_on[0]  = load_request & ~conflict & ~load_addr[9];
  assign load_on[1]  = load_request & ~conflict & load_addr[9];
  assign store_on[0] = store_request & ~store_addr[9];
  assign store_on[1] = store_request & store_addr[9];

  // CHIP AND WRITE ENABLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_access   <= 2'b00;
      bank0_we      <= 1'b0;
      bank1_we      <= 1'b0;
      bank_conflict <= 1'b0;
    end else begin
      bank_access   <= load_on | store_on;
      bank0_we      <= store_on[0];
      bank1_we      <= store_on[1];
      bank_conflict <= conflict;
    end
  end

  // The enable registers shift scan data, so test mode gates them after the flop.
  assign bank0_ce = bank_access[0] & ~test_mode;
  assign bank1_ce = bank_access[1] & ~test_mode;

  // ROW ADDRESSES
  logic [1:0] address_clk;

  for (genvar b = 0; b < 2; b++) begin : g_address_gate
    clock_gate u_gate (
      .clk     (clk),
      .enable  (store_on[b] | load_on[b]),
      .scan_en (scan_en),
      .gclk    (address_clk[b])
    );
  end

  always_ff @(posedge address_clk[0]) begin
    bank0_addr <= store_on[0] ? store_addr[8:1] : load_addr[8:1];
  end

  always_ff @(posedge address_clk[1]) begin
    bank1_addr <= store_on[1] ? store_addr[8:1] : load_addr[8:1];
  end

  // WRITE DATA
  // One register feeds both banks because a store writes one bank an XV.
  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (store_request),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wdata <= store_data;
  end

  assign bank0_wdata = wdata;
  assign bank1_wdata = wdata;

endmodule
