// Shift, select and cluster switch unit of one PE.
module pea_dsu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  pe_index,

  // OPERATION, E6
  input  logic        issue,
  input  logic [31:0] slot,
  input  logic [31:0] a,
  input  logic [31:0] b,

  // CLUSTER SWITCH
  output logic [31:0] sw_send_data,     // E7
  output logic        sw_send_valid,    // E7
  output logic [2:0]  sw_recv_sel,      // E7
  input  logic [31:0] sw_recv_data,
  input  logic        sw_recv_valid,

  // RESULT, E8
  output logic        wr_en,
  output logic [4:0]  wr_addr,
  output logic [31:0] wr_data,

  // FLAGS, E7 TO E8
  output logic [3:0]  flags_next,       // N, Z, C, V
  output logic        issued_e7
);

  // DECODE
  logic [3:0] opcode;
  logic [7:0] aux;
  logic       shift_left;
  logic       rotate;
  logic       arithmetic;
  logic       immediate;
  logic       sends;

  assign opcode     = slot[28:25];
  assign aux        = slot[7:0];
  assign shift_left = (opcode == 4'd0) | (opcode == 4'd3) | (opcode == 4'd4);
  assign rotate     = (opcode == 4'd3);
  assign arithmetic = (opcode == 4'd2) | (opcode == 4'd5);
  assign immediate  = (opcode == 4'd4) | (opcode == 4'd5);
  assign sends      = (opcode == 4'd8) | (opcode == 4'd9);

  // FUNNEL SHIFTER
  // Every shift and the rotate take 32 bits out of one 63-bit word. A left shift by n is a
  // right shift by 31 - n of the word with the operand at the top.
  logic [4:0]  amount;
  logic [62:0] funnel;
  logic [31:0] shift_result;

  assign amount       = (immediate ? aux[4:0] : b[4:0]) ^ {5{shift_left}};
  assign funnel       = shift_left ? {a, a[31:1] & {31{rotate}}} : {{31{arithmetic & a[31]}}, a};
  assign shift_result = 32'(funnel >> amount);

  // HALF AND BYTE SELECT
  logic [15:0] halves [4];
  logic [31:0] select_result;
  logic [31:0] permute_result;

  assign halves[0] = a[15:0];
  assign halves[1] = a[31:16];
  assign halves[2] = b[15:0];
  assign halves[3] = b[31:16];

  assign select_result = {halves[aux[3:2]], halves[aux[1:0]]};

  for (genvar k = 0; k < 4; k++) begin : g_byte
    assign permute_result[8 * k +: 8] = a[8 * aux[2 * k +: 2] +: 8];
  end

  // RESULT SELECT
  logic [31:0] result;

  always_comb begin
    case (opcode)
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5: result = shift_result;
      4'd6:                               result = select_result;
      4'd7:                               result = permute_result;
      default:                            result = a;
    endcase
  end

  // SWITCH SOURCE
  logic [1:0] source_mode;
  logic [2:0] source_field;
  logic [2:0] source;

  assign source_mode  = aux[4:3];
  assign source_field = aux[2:0];

  always_comb begin
    case (source_mode)
      2'd1:    source = pe_index + source_field;
      2'd2:    source = pe_index ^ source_field;
      default: source = source_field;
    endcase
  end

  // E7 REGISTERS
  // The result register is also the switch send register, since XCHG and SEND pass ra.
  logic [31:0] result_e7;
  logic [4:0]  rd_e7;
  logic        writes_e7;
  logic        exchange_e7;
  logic        defined_e7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_e7     <= 1'b0;
      sw_send_valid <= 1'b0;
    end else begin
      issued_e7     <= issue;
      sw_send_valid <= issue & sends;
    end
  end

  // The send data and the receive select are read only when this tile or its sender issued a SEND or XCHG.
  logic stage_e7_clk;

  clock_gate u_stage_e7_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (stage_e7_clk)
  );

  always_ff @(posedge stage_e7_clk) begin
    result_e7   <= result;
    rd_e7       <= slot[24:20];
    writes_e7   <= (opcode <= 4'd7);
    exchange_e7 <= (opcode == 4'd8);
    defined_e7  <= (opcode <= 4'd9);
    sw_recv_sel <= source;
  end

  assign sw_send_data = result_e7;

  // FLAGS
  assign flags_next[3] = issued_e7 & defined_e7 & result_e7[31];
  assign flags_next[2] = issued_e7 & defined_e7 & (result_e7 == 32'd0);
  assign flags_next[1] = 1'b0;
  assign flags_next[0] = 1'b0;

  // E8 REGISTERS
  // The receive register takes the switch inputs with no logic in front, so the
  // cross-array path ends at the tile's north pins.
  logic        writes_e8;
  logic        exchange_e8;
  logic        recv_valid_e8;
  logic [31:0] recv_data_e8;
  logic [31:0] result_e8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_e8     <= 1'b0;
      exchange_e8   <= 1'b0;
      recv_valid_e8 <= 1'b0;
    end else begin
      writes_e8     <= issued_e7 & writes_e7;
      exchange_e8   <= issued_e7 & exchange_e7;
      recv_valid_e8 <= sw_recv_valid;
    end
  end

  // The receive register is gated by this tile's own issue, to keep the late switch valid off the clock gate.
  logic stage_e8_clk;

  clock_gate u_stage_e8_gate (
    .clk     (clk),
    .enable  (issued_e7),
    .scan_en (scan_en),
    .gclk    (stage_e8_clk)
  );

  always_ff @(posedge stage_e8_clk) begin
    wr_addr      <= rd_e7;
    recv_data_e8 <= sw_recv_data;
    result_e8    <= result_e7;
  end

  // WRITE PORT, E8 TO E9
  assign wr_en   = writes_e8 | (exchange_e8 & recv_valid_e8);
  assign wr_data = exchange_e8 ? recv_data_e8 : result_e8;

endmodule
