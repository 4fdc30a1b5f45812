// VLIW line control: line memory port, VLIW line register, issue mask and slot registers.
module pea_linectl (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,

  input  logic [31:0]       word,
  input  logic [5:0]        next_line_addr,
  input  logic              mask,
  input  logic              xv,
  input  logic              lv_start,
  input  logic              slot_take,
  input  logic              slot_last,
  input  logic              lv_enable,

  output logic [5:0]        line_addr,
  output logic              line_ce,
  output logic              line_we,
  output logic [167:0]      line_wdata,
  input  logic [167:0]      line_rdata,

  output logic [4:0]        alu_ra,
  output logic [4:0]        alu_rb,
  output logic [4:0]        mau_ra,
  output logic [4:0]        mau_rb,
  output logic [4:0]        dsu_ra,
  output logic [4:0]        dsu_rb,
  output logic [4:0]        st_rs,

  output logic [4:0]        read_issue,     // E4 to E5, issue mask from the line read
  output logic [4:0]        operand_issue,  // E5 to E6, issue mask of the line register
  output logic [4:0]        issue,          // E6, one bit a slot
  output logic [4:0][31:0]  slot,           // E6 slot words
  output logic              xv_valid,       // E6, every accepted XV
  output logic [2:0]        flag_select     // E6, one-hot DSU, MAU, ALU
);

  localparam int SLOTS = 5;

  logic                  assemble_clear;
  logic [SLOTS-1:0]      slot_hit;
  logic [SLOTS-1:0][31:0] assemble_slot;
  logic [SLOTS-1:0]      assemble_enable;
  logic [2:0]            assemble_flag_select;

  logic                  line_access;
  logic                  xv_e3;
  logic [SLOTS-1:0]      enable_e3;
  logic [2:0]            override_e3;
  logic                  xv_e4;
  logic [SLOTS-1:0]      enable_e4;
  logic [2:0]            override_e4;

  logic [SLOTS-1:0][31:0] read_slot;
  logic [SLOTS-1:0]      unit_match;
  logic [SLOTS-1:0]      issue_next;
  logic [2:0]            flag_code;

  logic                  xv_e5;
  logic [SLOTS-1:0]      issue_e5;
  logic [2:0]            flag_select_e5;
  logic [SLOTS-1:0][31:0] vliw_slot;

  // LINE WRITE ASSEMBLY
  // The line write data register doubles as the assembly buffer, so a slot
  // word lands in its slot the cycle it arrives and no second copy is kept.
  assign assemble_clear = lv_start & mask;

  for (genvar u = 0; u < SLOTS; u++) begin : g_assemble
    logic        gclk;
    logic [31:0] q;

    assign slot_hit[u] = slot_take & lv_enable & (word[31:29] == 3'(u + 1));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (assemble_clear | slot_hit[u]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      q <= word & {32{slot_take}};
    end

    assign assemble_slot[u] = q;
  end

  logic assemble_clk;

  clock_gate u_assemble_gate (
    .clk     (clk),
    .enable  (assemble_clear | (|slot_hit)),
    .scan_en (scan_en),
    .gclk    (assemble_clk)
  );

  always_ff @(posedge assemble_clk) begin
    if (assemble_clear) begin
      assemble_enable      <= '0;
      assemble_flag_select <= word[17:15];
    end else begin
      assemble_enable      <= assemble_enable | slot_hit;
    end
  end

  assign line_wdata = {assemble_flag_select, assemble_enable, assemble_slot};

  // LINE ADDRESS AND ENABLES
  logic address_clk;

  clock_gate u_address_gate (
    .clk     (clk),
    .enable  (xv | lv_start),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    line_addr <= next_line_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_access <= 1'b0;
      line_we     <= 1'b0;
    end else begin
      line_access <= (xv & mask & (word[20:16] != 5'd0)) | (slot_last & lv_enable);
      line_we     <= slot_last & lv_enable;
    end
  end

  // The enable register shifts scan data, so test mode gates it after the flop.
  assign line_ce = line_access & ~test_mode;

  // XV CONTROL THROUGH THE LINE READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xv_e3     <= 1'b0;
      enable_e3 <= '0;
      xv_e4     <= 1'b0;
      enable_e4 <= '0;
    end else begin
      xv_e3     <= xv;
      enable_e3 <= word[20:16] & {SLOTS{xv & mask}};
      xv_e4     <= xv_e3;
      enable_e4 <= enable_e3;
    end
  end

  // The flag override is clocked with its XV, and only an issued unit's flags are taken.
  logic override_e3_clk;
  logic override_e4_clk;

  clock_gate u_override_e3_gate (
    .clk     (clk),
    .enable  (xv),
    .scan_en (scan_en),
    .gclk    (override_e3_clk)
  );

  always_ff @(posedge override_e3_clk) begin
    override_e3 <= word[15:13];
  end

  clock_gate u_override_e4_gate (
    .clk     (clk),
    .enable  (xv_e3),
    .scan_en (scan_en),
    .gclk    (override_e4_clk)
  );

  always_ff @(posedge override_e4_clk) begin
    override_e4 <= override_e3;
  end

  // READ ADDRESSES
  assign read_slot = line_rdata[159:0];

  assign st_rs  = read_slot[1][24:20];
  assign alu_ra = read_slot[2][19:15];
  assign alu_rb = read_slot[2][14:10];
  assign mau_ra = read_slot[3][19:15];
  assign mau_rb = read_slot[3][14:10];
  assign dsu_ra = read_slot[4][19:15];
  assign dsu_rb = read_slot[4][14:10];

  // ISSUE MASK
  for (genvar u = 0; u < SLOTS; u++) begin : g_match
    assign unit_match[u] = (read_slot[u][31:29] == 3'(u + 1));
  end

  assign issue_next = enable_e4 & line_rdata[164:160] & unit_match;
  assign flag_code  = (override_e4 != 3'd0) ? override_e4 : line_rdata[167:165];

  // VLIW LINE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xv_e5    <= 1'b0;
      issue_e5 <= '0;
    end else begin
      xv_e5    <= xv_e4;
      issue_e5 <= issue_next;
    end
  end

  logic select_e5_clk;

  clock_gate u_select_e5_gate (
    .clk     (clk),
    .enable  (xv_e4),
    .scan_en (scan_en),
    .gclk    (select_e5_clk)
  );

  always_ff @(posedge select_e5_clk) begin
    flag_select_e5[0] <= (flag_code == 3'd3);
    flag_select_e5[1] <= (flag_code == 3'd4);
    flag_select_e5[2] <= (flag_code == 3'd5);
  end

  for (genvar u = 0; u < SLOTS; u++) begin : g_vliw
    logic        gclk;
    logic [31:0] q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (issue_next[u]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      q <= read_slot[u];
    end

    assign vliw_slot[u] = q;
  end

  // SLOT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xv_valid <= 1'b0;
      issue    <= '0;
    end else begin
      xv_valid <= xv_e5;
      issue    <= issue_e5;
    end
  end

  logic select_clk;

  clock_gate u_select_gate (
    .clk     (clk),
    .enable  (xv_e5),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    flag_select <= flag_select_e5;
  end

  assign read_issue    = issue_next;
  assign operand_issue = issue_e5;

  for (genvar u = 0; u < SLOTS; u++) begin : g_slot
    logic        gclk;
    logic [31:0] q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (issue_e5[u]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      q <= vliw_slot[u];
    end

    assign slot[u] = q;
  end

endmodule
