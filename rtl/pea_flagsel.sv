// Flag select: the four flags of the chosen unit, one word for each accepted XV.
module pea_flagsel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        xv_valid,         // E6
  input  logic [2:0]  flag_select,      // E6, one-hot DSU, MAU, ALU

  input  logic [3:0]  alu_flags,        // E7 register
  input  logic        alu_issued,
  input  logic [3:0]  mau_flags_next,   // formed from E7 to E8
  input  logic        mau_issued,
  input  logic [3:0]  dsu_flags_next,
  input  logic        dsu_issued,

  output logic        flag_out_valid,   // E8
  output logic [3:0]  flag_out
);

  logic       xv_e7;
  logic [2:0] select_e7;
  logic [3:0] flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xv_e7 <= 1'b0;
    end else begin
      xv_e7 <= xv_valid;
    end
  end

  logic select_clk;

  clock_gate u_select_gate (
    .clk     (clk),
    .enable  (xv_valid),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_e7 <= flag_select;
  end

  // UNIT SELECT
  assign flags = ({4{select_e7[0] & alu_issued}} & alu_flags)
               | ({4{select_e7[1] & mau_issued}} & mau_flags_next)
               | ({4{select_e7[2] & dsu_issued}} & dsu_flags_next);

  // FLAG REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_out_valid <= 1'b0;
      flag_out       <= 4'd0;
    end else begin
      flag_out_valid <= xv_e7;
      flag_out       <= flags;
    end
  end

endmodule
