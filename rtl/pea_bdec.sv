// Broadcast decode: tile input register, operation decode, load-VLIW count and VLIW bases.
module pea_bdec (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         bc_valid_in,
  input  logic [31:0]  bc_op_in,
  input  logic         bc_mask_in,

  output logic [31:0]  word,            // TI word, operation or slot word
  output logic [5:0]   next_line_addr,  // V[vb] + offset of an LV or XV
  output logic         mask,            // PE mask of an operation word
  output logic         xv,
  output logic         lv_start,
  output logic         slot_take,
  output logic         slot_last,
  output logic         lv_enable        // PE mask held through the LV
);

  localparam logic [3:0] OP_LV   = 4'd1;
  localparam logic [3:0] OP_XV   = 4'd2;
  localparam logic [3:0] OP_SETV = 4'd3;

  logic        ti_valid;
  logic        ti_mask;
  logic [31:0] ti_word;
  logic        ti_clk;

  logic [2:0]  lv_count;         // slot words still to come
  logic        lv_busy;
  logic [5:0]  vbase0;
  logic [5:0]  vbase1;

  logic        operation;
  logic [3:0]  opcode;
  logic [2:0]  lv_length;
  logic        setv;

  // TILE INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ti_valid <= 1'b0;
    end else begin
      ti_valid <= bc_valid_in;
    end
  end

  clock_gate u_ti_gate (
    .clk     (clk),
    .enable  (bc_valid_in),
    .scan_en (scan_en),
    .gclk    (ti_clk)
  );

  // The mask is read only with a valid word.
  always_ff @(posedge ti_clk) begin
    ti_word <= bc_op_in;
    ti_mask <= bc_mask_in;
  end

  // DECODE
  assign lv_busy   = (lv_count != 3'd0);
  assign operation = ti_valid & ~lv_busy;
  assign opcode    = ti_word[31:28];
  assign lv_length = ti_word[20:18];

  assign word      = ti_word;
  assign mask      = ti_mask;
  assign xv        = operation & (opcode == OP_XV);
  assign lv_start  = operation & (opcode == OP_LV) & (lv_length >= 3'd1) & (lv_length <= 3'd5);
  assign setv      = operation & (opcode == OP_SETV) & ti_mask;
  assign slot_take = ti_valid & lv_busy;
  assign slot_last = slot_take & (lv_count == 3'd1);

  assign next_line_addr = (ti_word[27] ? vbase1 : vbase0) + ti_word[26:21];

  // LOAD-VLIW COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lv_count  <= 3'd0;
      lv_enable <= 1'b0;
    end else if (lv_start) begin
      lv_count  <= lv_length;
      lv_enable <= ti_mask;
    end else if (slot_take) begin
      lv_count  <= lv_count - 3'd1;
    end
  end

  // VLIW BASES
  // The bases are clocked only by a reset or a SETV.
  logic vbase_clk;

  clock_gate u_vbase_gate (
    .clk     (clk),
    .enable  (~rst_n | setv),
    .scan_en (scan_en),
    .gclk    (vbase_clk)
  );

  always_ff @(posedge vbase_clk) begin
    if (!rst_n) begin
      vbase0 <= 6'd0;
      vbase1 <= 6'd0;
    end else if (ti_word[27]) begin
      vbase1 <= ti_word[5:0];
    end else begin
      vbase0 <= ti_word[5:0];
    end
  end

endmodule
