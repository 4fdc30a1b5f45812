// Load unit: effective address, post-modify, bank request and load data return.
module pea_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         issue,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  slot,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [2:0]   areg_index,
  input  logic [31:0]  areg_value,
  output logic         areg_we,
  output logic [31:0]  areg_wdata,

  output logic         request,        // E7
  output logic [9:1]   request_addr,   // E7 bank and row
  input  logic         drop,           // the store took the bank

  input  logic [63:0]  bank0_rdata,
  input  logic [63:0]  bank1_rdata,

  output logic         ld_we,          // E10, written to the register file at E11
  output logic         ld_pair,
  output logic [4:0]   ld_addr,
  output logic [63:0]  ld_data
);

  logic        defined;
  logic        offset_mode;
  logic [31:0] immediate;
  logic [31:0] sum;
  logic [9:0]  address;

  logic        half_e7;
  logic        pair_e7;
  logic [4:0]  rd_e7;
  logic        valid_e8;
  logic        bank_e8;
  logic        half_e8;
  logic        pair_e8;
  logic [4:0]  rd_e8;
  logic        valid_e9;
  logic        bank_e9;
  logic        half_e9;
  logic        pair_e9;
  logic [4:0]  rd_e9;

  logic [63:0] bank_word;
  logic        data_clk;

  // DECODE
  assign defined     = issue & (slot[28:27] == 2'b00);
  assign offset_mode = slot[26];
  assign immediate   = {{17{slot[14]}}, slot[14:0]};
  assign areg_index  = slot[19:17];

  // ADDRESS AND POST-MODIFY
  assign sum        = areg_value + immediate;
  assign address    = offset_mode ? sum[9:0] : areg_value[9:0];
  assign areg_we    = defined & ~offset_mode;
  assign areg_wdata = sum;

  // E7 REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= defined;
    end
  end

  // Each stage's fields are clocked with its own valid.
  logic stage_e7_clk;
  logic stage_e8_clk;
  logic stage_e9_clk;

  clock_gate u_stage_e7_gate (
    .clk     (clk),
    .enable  (defined),
    .scan_en (scan_en),
    .gclk    (stage_e7_clk)
  );

  always_ff @(posedge stage_e7_clk) begin
    request_addr <= address[9:1];
    half_e7      <= address[0];
    pair_e7      <= slot[25];
    rd_e7        <= slot[24:20];
  end

  // BANK ACCESS AND READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e8 <= 1'b0;
      valid_e9 <= 1'b0;
    end else begin
      valid_e8 <= request & ~drop;
      valid_e9 <= valid_e8;
    end
  end

  clock_gate u_stage_e8_gate (
    .clk     (clk),
    .enable  (request),
    .scan_en (scan_en),
    .gclk    (stage_e8_clk)
  );

  always_ff @(posedge stage_e8_clk) begin
    bank_e8 <= request_addr[9];
    half_e8 <= half_e7;
    pair_e8 <= pair_e7;
    rd_e8   <= rd_e7;
  end

  clock_gate u_stage_e9_gate (
    .clk     (clk),
    .enable  (valid_e8),
    .scan_en (scan_en),
    .gclk    (stage_e9_clk)
  );

  always_ff @(posedge stage_e9_clk) begin
    bank_e9 <= bank_e8;
    half_e9 <= half_e8;
    pair_e9 <= pair_e8;
    rd_e9   <= rd_e8;
  end

  // LOAD DATA REGISTER
  assign bank_word = bank_e9 ? bank1_rdata : bank0_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_we <= 1'b0;
    end else begin
      ld_we <= valid_e9;
    end
  end

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (valid_e9),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // A single load moves its half to the low word, the only one the register file takes.
  always_ff @(posedge data_clk) begin
    ld_pair        <= pair_e9;
    ld_addr        <= rd_e9;
    ld_data[63:32] <= bank_word[63:32];
    ld_data[31:0]  <= (half_e9 & ~pair_e9) ? bank_word[63:32] : bank_word[31:0];
  end

endmodule
