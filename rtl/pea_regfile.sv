// Register file of one PE with clock-gated entries and one-hot registered read selects.
module pea_regfile #(
  parameter int RF_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        scan_en,

  // READ ADDRESSES, E4 TO E5
  input  logic [4:0]  alu_ra,
  input  logic [4:0]  alu_rb,
  input  logic [4:0]  mau_ra,
  input  logic [4:0]  mau_rb,
  input  logic [4:0]  dsu_ra,
  input  logic [4:0]  dsu_rb,
  input  logic [4:0]  st_rs,
  input  logic [4:1]  read_issue,       // SU, ALU, MAU, DSU issue from the line read, E4 to E5
  input  logic [4:1]  operand_issue,    // the same from the VLIW line register, E5 to E6

  // READ DATA, E6
  output logic [31:0] alu_a,
  output logic [31:0] alu_b,
  output logic [31:0] mau_a,
  output logic [31:0] mau_b,
  output logic [31:0] dsu_a,
  output logic [31:0] dsu_b,
  output logic [63:0] st_pair,          // {odd, even} register of the pair

  // WRITE PORTS
  input  logic        ld_we,
  input  logic        ld_pair,
  input  logic [4:0]  ld_addr,
  input  logic [63:0] ld_data,
  input  logic        alu_we,
  input  logic [4:0]  alu_waddr,
  input  logic [31:0] alu_wdata,
  input  logic        mau_we,
  input  logic [4:0]  mau_waddr,
  input  logic [31:0] mau_wdata,
  input  logic        dsu_we,
  input  logic [4:0]  dsu_waddr,
  input  logic [31:0] dsu_wdata
);

  localparam int PORTS = 6;
  localparam int PAIRS = (RF_ENTRIES + 1) / 2;

  logic [31:0] entry [RF_ENTRIES];

  // READ SELECTS, E5
  logic [4:0]            read_addr [PORTS];
  logic [RF_ENTRIES-1:0] read_sel [PORTS];
  logic [PAIRS-1:0]      store_sel;

  assign read_addr[0] = alu_ra;
  assign read_addr[1] = alu_rb;
  assign read_addr[2] = mau_ra;
  assign read_addr[3] = mau_rb;
  assign read_addr[4] = dsu_ra;
  assign read_addr[5] = dsu_rb;

  // PORT CLOCK GATES
  // A unit's selects and operands are clocked only for an XV that issues its slot, the only one that reads them.
  logic [4:1] select_clk;
  logic [4:1] operand_clk;

  for (genvar u = 1; u < 5; u++) begin : g_port_gate
    clock_gate u_select_gate (
      .clk     (clk),
      .enable  (read_issue[u]),
      .scan_en (scan_en),
      .gclk    (select_clk[u])
    );

    clock_gate u_operand_gate (
      .clk     (clk),
      .enable  (operand_issue[u]),
      .scan_en (scan_en),
      .gclk    (operand_clk[u])
    );
  end

  // Numbers at or above RF_ENTRIES match no entry and read as zero.
  for (genvar port = 0; port < PORTS; port++) begin : g_read_sel
    logic [RF_ENTRIES-1:0] sel;

    always_ff @(posedge select_clk[2 + port / 2]) begin
      for (int i = 0; i < RF_ENTRIES; i++) begin
        sel[i] <= (read_addr[port] == 5'(i));
      end
    end

    assign read_sel[port] = sel;
  end

  always_ff @(posedge select_clk[1]) begin
    for (int j = 0; j < PAIRS; j++) begin
      store_sel[j] <= (st_rs[4:1] == 4'(j));
    end
  end

  // READ AND-OR
  logic [31:0] read_word [PORTS];
  logic [31:0] store_even;
  logic [31:0] store_odd;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      read_word[port] = '0;
      for (int i = 0; i < RF_ENTRIES; i++) begin
        read_word[port] = read_word[port] | ({32{read_sel[port][i]}} & entry[i]);
      end
    end
  end

  always_comb begin
    store_even = '0;
    store_odd  = '0;
    for (int j = 0; j < PAIRS; j++) begin
      store_even = store_even | ({32{store_sel[j]}} & entry[2 * j]);
      if (2 * j + 1 < RF_ENTRIES) begin
        store_odd = store_odd | ({32{store_sel[j]}} & entry[2 * j + 1]);
      end
    end
  end

  // READ DATA, E6
  always_ff @(posedge operand_clk[2]) begin
    alu_a <= read_word[0];
    alu_b <= read_word[1];
  end

  always_ff @(posedge operand_clk[3]) begin
    mau_a <= read_word[2];
    mau_b <= read_word[3];
  end

  always_ff @(posedge operand_clk[4]) begin
    dsu_a <= read_word[4];
    dsu_b <= read_word[5];
  end

  always_ff @(posedge operand_clk[1]) begin
    st_pair <= {store_odd, store_even};
  end

  // ENTRIES
  logic [31:0] load_odd_word;

  assign load_odd_word = ld_pair ? ld_data[63:32] : ld_data[31:0];

  for (genvar i = 0; i < RF_ENTRIES; i++) begin : g_entry
    logic        load_hit;
    logic        alu_hit;
    logic        mau_hit;
    logic        dsu_hit;
    logic        alu_take;
    logic        mau_take;
    logic        dsu_take;
    logic        write_enable;
    logic [31:0] load_word;
    logic [31:0] write_data;
    logic        gated_clk;
    logic [31:0] value;

    assign load_hit = ld_we & (ld_addr[4:1] == 4'(i / 2)) & (ld_pair | (ld_addr[0] == 1'(i % 2)));
    assign alu_hit  = alu_we & (alu_waddr == 5'(i));
    assign mau_hit  = mau_we & (mau_waddr == 5'(i));
    assign dsu_hit  = dsu_we & (dsu_waddr == 5'(i));

    // Load, then ALU, then MAU, then DSU. DSU takes the rest, as an entry without a hit gets no clock.
    assign alu_take = alu_hit & ~load_hit;
    assign mau_take = mau_hit & ~load_hit & ~alu_hit;
    assign dsu_take = ~load_hit & ~alu_hit & ~mau_hit;

    assign write_enable = load_hit | alu_hit | mau_hit | dsu_hit;
    assign load_word    = (i % 2 == 1) ? load_odd_word : ld_data[31:0];

    assign write_data = ({32{load_hit}} & load_word)
                      | ({32{alu_take}} & alu_wdata)
                      | ({32{mau_take}} & mau_wdata)
                      | ({32{dsu_take}} & dsu_wdata);

    clock_gate u_gate (
      .clk     (clk),
      .enable  (write_enable),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

endmodule
