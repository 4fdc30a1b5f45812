// Store unit: effective address, store data and address register operations.
module pea_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         issue,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]  st_pair,        // register pair read at E6

  output logic [2:0]   areg_index,
  input  logic [31:0]  areg_value,
  output logic         areg_we,
  output logic [31:0]  areg_wdata,

  output logic         request,        // E7
  output logic [9:1]   request_addr,   // E7 bank and row
  output logic [63:0]  request_data    // E7
);

  localparam logic [3:0] STP  = 4'd0;
  localparam logic [3:0] STPO = 4'd1;
  localparam logic [3:0] ASET = 4'd2;
  localparam logic [3:0] AADD = 4'd3;
  localparam logic [3:0] AMOV = 4'd4;

  logic [3:0]  opcode;
  logic        memory;
  logic [31:0] immediate;
  logic [31:0] sum;
  logic [31:0] moved;
  logic [9:1]  address;
  logic        data_clk;

  // DECODE
  assign opcode     = slot[28:25];
  assign memory     = issue & ((opcode == STP) | (opcode == STPO));
  assign immediate  = {{17{slot[14]}}, slot[14:0]};
  assign areg_index = slot[19:17];

  // ADDRESS
  assign sum     = areg_value + immediate;
  assign address = (opcode == STPO) ? sum[9:1] : areg_value[9:1];

  // ADDRESS REGISTER OPERATIONS
  // AMOV reads r[rs] through the pair port, so bit 0 of rs picks the half.
  assign moved = slot[20] ? st_pair[63:32] : st_pair[31:0];

  assign areg_we = issue & ((opcode == STP) | (opcode == ASET) | (opcode == AADD) | (opcode == AMOV));

  always_comb begin
    case (opcode)
      ASET:    areg_wdata = immediate;
      AMOV:    areg_wdata = moved;
      default: areg_wdata = sum;
    endcase
  end

  // E7 REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= memory;
    end
  end

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (memory),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_addr <= address;
    request_data <= st_pair;
  end

endmodule
