// Packed 8, 16 and 32-bit arithmetic, logic and compare unit of one PE.
module pea_alu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // OPERATION, E6
  input  logic        issue,
  input  logic [31:0] slot,
  input  logic [31:0] a,
  input  logic [31:0] b,

  // RESULT, E7
  output logic        wr_en,
  output logic [4:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic [3:0]  flags,            // N, Z, C, V
  output logic        issued
);

  // DECODE
  logic [3:0] opcode;
  logic       lane8;
  logic       lane16;
  logic       op_addi;
  logic       op_add;
  logic       op_sub;
  logic       defined;

  assign opcode   = slot[28:25];
  assign lane8    = (slot[9:8] == 2'd0);
  assign lane16   = (slot[9:8] == 2'd1);
  assign op_addi  = (opcode == 4'd9);
  assign op_add   = (opcode == 4'd0) | op_addi;
  assign op_sub   = (opcode == 4'd1);
  assign defined  = (opcode <= 4'd11);

  // LANE ADDERS
  // Separate adders for a + b and a - b keep the opcode decode off the compare path. Each is
  // 35 bits wide with a spacer bit between bytes: at a lane boundary the spacer kills the carry
  // of an add and generates the +1 of a subtract, else it propagates. A spacer below bit 0
  // gives the first lane its +1.
  logic [2:0]  boundary;
  logic [2:0]  add_boundary;
  logic [31:0] add_operand;
  logic [31:0] sum;
  logic [31:0] difference;
  logic [2:0]  unused_sum_spacer;
  logic [3:0]  unused_difference_spacer;
  logic        sum_carry;
  logic        difference_carry;
  logic        carry_out;
  logic        overflow;

  assign boundary     = {lane8, lane8 | lane16, lane8};
  assign add_boundary = boundary & {3{~op_addi}};
  assign add_operand  = op_addi ? {{17{slot[14]}}, slot[14:0]} : b;

  assign {sum_carry, sum[31:24], unused_sum_spacer[2], sum[23:16], unused_sum_spacer[1],
          sum[15:8], unused_sum_spacer[0], sum[7:0]}
    = {1'b0, a[31:24], ~add_boundary[2], a[23:16], ~add_boundary[1], a[15:8], ~add_boundary[0], a[7:0]}
    + {1'b0, add_operand[31:24], 1'b0, add_operand[23:16], 1'b0, add_operand[15:8], 1'b0, add_operand[7:0]};

  assign {difference_carry, difference[31:24], unused_difference_spacer[3],
          difference[23:16], unused_difference_spacer[2],
          difference[15:8], unused_difference_spacer[1], difference[7:0], unused_difference_spacer[0]}
    = {1'b0, a[31:24], 1'b1, a[23:16], 1'b1, a[15:8], 1'b1, a[7:0], 1'b1}
    + {1'b0, ~b[31:24], boundary[2], ~b[23:16], boundary[1], ~b[15:8], boundary[0], ~b[7:0], 1'b1};

  assign carry_out = op_sub ? difference_carry : sum_carry;
  assign overflow  = op_sub ? ((a[31] != b[31]) & (difference[31] != a[31]))
                            : ((a[31] == add_operand[31]) & (sum[31] != a[31]));

  // LANE COMPARE
  logic [3:0]  byte_less;
  logic [3:0]  byte_equal;
  logic [3:0]  lane_less;
  logic [3:0]  lane_equal;
  logic [3:0]  take_a;
  logic [31:0] less_mask;
  logic [31:0] equal_mask;
  logic [31:0] take_a_mask;

  for (genvar k = 0; k < 4; k++) begin : g_byte
    assign byte_less[k]  = (a[8 * k + 7] & ~b[8 * k + 7]) | (~(a[8 * k + 7] ^ b[8 * k + 7]) & difference[8 * k + 7]);
    assign byte_equal[k] = (a[8 * k +: 8] == b[8 * k +: 8]);
  end

  assign lane_less[0] = lane8 ? byte_less[0] : (lane16 ? byte_less[1] : byte_less[3]);
  assign lane_less[1] = (lane8 | lane16) ? byte_less[1] : byte_less[3];
  assign lane_less[2] = lane8 ? byte_less[2] : byte_less[3];
  assign lane_less[3] = byte_less[3];

  assign lane_equal[0] = byte_equal[0] & (lane8 | byte_equal[1]) & (lane8 | lane16 | (byte_equal[2] & byte_equal[3]));
  assign lane_equal[1] = byte_equal[1] & (lane8 | byte_equal[0]) & (lane8 | lane16 | (byte_equal[2] & byte_equal[3]));
  assign lane_equal[2] = byte_equal[2] & (lane8 | byte_equal[3]) & (lane8 | lane16 | (byte_equal[0] & byte_equal[1]));
  assign lane_equal[3] = byte_equal[3] & (lane8 | byte_equal[2]) & (lane8 | lane16 | (byte_equal[0] & byte_equal[1]));

  assign take_a = lane_less ^ {4{opcode == 4'd6}};

  for (genvar k = 0; k < 4; k++) begin : g_mask
    assign less_mask[8 * k +: 8]   = {8{lane_less[k]}};
    assign equal_mask[8 * k +: 8]  = {8{lane_equal[k]}};
    assign take_a_mask[8 * k +: 8] = {8{take_a[k]}};
  end

  // RESULT SELECT
  logic [31:0] long_immediate;
  logic [31:0] upper_immediate;
  logic [31:0] early_result;
  logic [31:0] result;

  assign long_immediate  = {{12{slot[19]}}, slot[19:0]};
  assign upper_immediate = {slot[15:0], 16'd0};

  always_comb begin
    case (opcode)
      4'd2:    early_result = a & b;
      4'd3:    early_result = a | b;
      4'd4:    early_result = a ^ b;
      4'd10:   early_result = long_immediate;
      4'd11:   early_result = upper_immediate;
      default: early_result = '0;
    endcase
  end

  always_comb begin
    case (opcode)
      4'd0, 4'd9:       result = sum;
      4'd1:             result = difference;
      4'd5, 4'd6:       result = (a & take_a_mask) | (b & ~take_a_mask);
      4'd7:             result = equal_mask;
      4'd8:             result = less_mask;
      default:          result = early_result;
    endcase
  end

  // ZERO FLAG
  // Z is taken from the operands rather than from the result, to keep the zero test off the
  // carry chain. A lane sum is zero when every bit's propagate equals the carry that a zero
  // sum below it would give: the lane carry-in at its lowest bit, else a | b of the bit below.
  logic [31:0] addend;
  logic [31:0] propagate;
  logic [31:0] zero_carry;
  logic [31:0] lane_start;
  logic [3:0]  a_byte_zero;
  logic [3:0]  b_byte_zero;
  logic        sum_zero;
  logic        zero;

  assign addend     = op_sub ? ~b : add_operand;
  assign propagate  = a ^ addend;
  assign lane_start = {7'd0, add_boundary[2], 7'd0, add_boundary[1], 7'd0, add_boundary[0], 7'd0, 1'b1};
  assign zero_carry = ({a[30:0] | addend[30:0], 1'b0} & ~lane_start) | ({32{op_sub}} & lane_start);
  assign sum_zero   = (propagate == zero_carry);

  for (genvar k = 0; k < 4; k++) begin : g_zero
    assign a_byte_zero[k] = (a[8 * k +: 8] == 8'd0);
    assign b_byte_zero[k] = (b[8 * k +: 8] == 8'd0);
  end

  always_comb begin
    case (opcode)
      4'd0, 4'd1, 4'd9: zero = sum_zero;
      4'd5, 4'd6:       zero = &((take_a & a_byte_zero) | (~take_a & b_byte_zero));
      4'd7:             zero = ~|lane_equal;
      4'd8:             zero = ~|lane_less;
      default:          zero = (early_result == 32'd0);
    endcase
  end

  // E7 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en  <= 1'b0;
      issued <= 1'b0;
    end else begin
      wr_en  <= issue & defined;
      issued <= issue;
    end
  end

  // Result and flags are read only after an issue, with wr_en or issued.
  logic result_clk;

  clock_gate u_result_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    wr_addr  <= slot[24:20];
    wr_data  <= result;
    flags[3] <= defined & result[31];
    flags[2] <= defined & zero;
    flags[1] <= (op_add | op_sub) & carry_out;
    flags[0] <= (op_add | op_sub) & overflow;
  end

endmodule
