// One processing element of the array, hardened and placed eight times.
module pea_tile #(
  parameter int RF_ENTRIES = 32
) (
  // CLOCK (south edge, centre)
  input  logic          clk,

  // NORTH EDGE: broadcast, reset, index strap
  input  logic          rst_n_in,            // core reset from the top's reset pipeline
  input  logic          bc_valid_in,         // from the BC1 row register
  input  logic [31:0]   bc_op_in,
  input  logic          bc_mask_in,          // this PE's bit of bc_mask
  input  logic [2:0]    pe_index,            // strapped at the top

  // NORTH EDGE: cluster switch
  output logic [31:0]   sw_send_data,
  output logic          sw_send_valid,
  output logic [2:0]    sw_recv_sel,         // source PE for this tile's receive register
  input  logic [31:0]   sw_recv_data,
  input  logic          sw_recv_valid,

  // NORTH EDGE: flags and status
  output logic          flag_out_valid,
  output logic [3:0]    flag_out,
  output logic          bank_conflict,       // one-cycle pulse per conflicting access

  // NORTH EDGE: test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  // SOUTH EDGE: line memory port
  output logic [5:0]    line_addr,
  output logic          line_ce,
  output logic          line_we,
  output logic [167:0]  line_wdata,
  input  logic [167:0]  line_rdata,

  // SOUTH EDGE: data bank ports
  output logic [7:0]    bank0_addr,
  output logic          bank0_ce,
  output logic          bank0_we,
  output logic [63:0]   bank0_wdata,
  input  logic [63:0]   bank0_rdata,
  output logic [7:0]    bank1_addr,
  output logic          bank1_ce,
  output logic          bank1_we,
  output logic [63:0]   bank1_wdata,
  input  logic [63:0]   bank1_rdata,

  // WEST EDGE: link in
  input  logic          link_in_valid,
  input  logic          link_in_rst_n,
  input  logic [287:0]  link_in_data,

  // EAST EDGE: link out
  output logic          link_out_valid,
  output logic          link_out_rst_n,
  output logic [287:0]  link_out_data
);

  // CORE RESET
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_in;
  end

  // BROADCAST DECODE
  logic [31:0] word;
  logic [5:0]  next_line_addr;
  logic        mask;
  logic        xv;
  logic        lv_start;
  logic        slot_take;
  logic        slot_last;
  logic        lv_enable;

  pea_bdec u_bdec (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bc_valid_in    (bc_valid_in),
    .bc_op_in       (bc_op_in),
    .bc_mask_in     (bc_mask_in),
    .word           (word),
    .next_line_addr (next_line_addr),
    .mask           (mask),
    .xv             (xv),
    .lv_start       (lv_start),
    .slot_take      (slot_take),
    .slot_last      (slot_last),
    .lv_enable      (lv_enable)
  );

  // VLIW LINE CONTROL
  logic [4:0]       alu_ra;
  logic [4:0]       alu_rb;
  logic [4:0]       mau_ra;
  logic [4:0]       mau_rb;
  logic [4:0]       dsu_ra;
  logic [4:0]       dsu_rb;
  logic [4:0]       st_rs;
  logic [4:0]       read_issue;
  logic [4:0]       operand_issue;
  logic [4:0]       issue;
  logic [4:0][31:0] slot;
  logic             xv_valid;
  logic [2:0]       flag_select;

  pea_linectl u_linectl (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .word           (word),
    .next_line_addr (next_line_addr),
    .mask           (mask),
    .xv             (xv),
    .lv_start       (lv_start),
    .slot_take      (slot_take),
    .slot_last      (slot_last),
    .lv_enable      (lv_enable),
    .line_addr      (line_addr),
    .line_ce        (line_ce),
    .line_we        (line_we),
    .line_wdata     (line_wdata),
    .line_rdata     (line_rdata),
    .alu_ra         (alu_ra),
    .alu_rb         (alu_rb),
    .mau_ra         (mau_ra),
    .mau_rb         (mau_rb),
    .dsu_ra         (dsu_ra),
    .dsu_rb         (dsu_rb),
    .st_rs          (st_rs),
    .read_issue     (read_issue),
    .operand_issue  (operand_issue),
    .issue          (issue),
    .slot           (slot),
    .xv_valid       (xv_valid),
    .flag_select    (flag_select)
  );

  // REGISTER FILE
  logic [31:0] alu_a;
  logic [31:0] alu_b;
  logic [31:0] mau_a;
  logic [31:0] mau_b;
  logic [31:0] dsu_a;
  logic [31:0] dsu_b;
  logic [63:0] st_pair;
  logic        ld_we;
  logic        ld_pair;
  logic [4:0]  ld_addr;
  logic [63:0] ld_data;
  logic        alu_we;
  logic [4:0]  alu_waddr;
  logic [31:0] alu_wdata;
  logic        mau_we;
  logic [4:0]  mau_waddr;
  logic [31:0] mau_wdata;
  logic        dsu_we;
  logic [4:0]  dsu_waddr;
  logic [31:0] dsu_wdata;

  pea_regfile #(
    .RF_ENTRIES (RF_ENTRIES)
  ) u_regfile (
    .clk           (clk),
    .scan_en       (scan_en),
    .alu_ra        (alu_ra),
    .alu_rb        (alu_rb),
    .mau_ra        (mau_ra),
    .mau_rb        (mau_rb),
    .dsu_ra        (dsu_ra),
    .dsu_rb        (dsu_rb),
    .st_rs         (st_rs),
    .read_issue    (read_issue[4:1]),
    .operand_issue (operand_issue[4:1]),
    .alu_a         (alu_a),
    .alu_b         (alu_b),
    .mau_a         (mau_a),
    .mau_b         (mau_b),
    .dsu_a         (dsu_a),
    .dsu_b         (dsu_b),
    .st_pair       (st_pair),
    .ld_we         (ld_we),
    .ld_pair       (ld_pair),
    .ld_addr       (ld_addr),
    .ld_data       (ld_data),
    .alu_we        (alu_we),
    .alu_waddr     (alu_waddr),
    .alu_wdata     (alu_wdata),
    .mau_we        (mau_we),
    .mau_waddr     (mau_waddr),
    .mau_wdata     (mau_wdata),
    .dsu_we        (dsu_we),
    .dsu_waddr     (dsu_waddr),
    .dsu_wdata     (dsu_wdata)
  );

  // ADDRESS REGISTERS
  logic [2:0]  lu_areg_index;
  logic [31:0] lu_areg_value;
  logic        lu_areg_we;
  logic [31:0] lu_areg_wdata;
  logic [2:0]  su_areg_index;
  logic [31:0] su_areg_value;
  logic        su_areg_we;
  logic [31:0] su_areg_wdata;

  pea_areg u_areg (
    .clk         (clk),
    .scan_en     (scan_en),
    .load_index  (lu_areg_index),
    .load_value  (lu_areg_value),
    .load_we     (lu_areg_we),
    .load_wdata  (lu_areg_wdata),
    .store_index (su_areg_index),
    .store_value (su_areg_value),
    .store_we    (su_areg_we),
    .store_wdata (su_areg_wdata)
  );

  // LOAD UNIT
  logic       lu_request;
  logic [9:1] lu_request_addr;
  logic       lu_drop;

  pea_load u_load (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue        (issue[0]),
    .slot         (slot[0]),
    .areg_index   (lu_areg_index),
    .areg_value   (lu_areg_value),
    .areg_we      (lu_areg_we),
    .areg_wdata   (lu_areg_wdata),
    .request      (lu_request),
    .request_addr (lu_request_addr),
    .drop         (lu_drop),
    .bank0_rdata  (bank0_rdata),
    .bank1_rdata  (bank1_rdata),
    .ld_we        (ld_we),
    .ld_pair      (ld_pair),
    .ld_addr      (ld_addr),
    .ld_data      (ld_data)
  );

  // STORE UNIT
  logic        su_request;
  logic [9:1]  su_request_addr;
  logic [63:0] su_request_data;

  pea_store u_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue        (issue[1]),
    .slot         (slot[1]),
    .st_pair      (st_pair),
    .areg_index   (su_areg_index),
    .areg_value   (su_areg_value),
    .areg_we      (su_areg_we),
    .areg_wdata   (su_areg_wdata),
    .request      (su_request),
    .request_addr (su_request_addr),
    .request_data (su_request_data)
  );

  // DATA BANK PORTS
  pea_bankport u_bankport (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .load_request  (lu_request),
    .load_addr     (lu_request_addr),
    .load_drop     (lu_drop),
    .store_request (su_request),
    .store_addr    (su_request_addr),
    .store_data    (su_request_data),
    .bank0_addr    (bank0_addr),
    .bank0_ce      (bank0_ce),
    .bank0_we      (bank0_we),
    .bank0_wdata   (bank0_wdata),
    .bank1_addr    (bank1_addr),
    .bank1_ce      (bank1_ce),
    .bank1_we      (bank1_we),
    .bank1_wdata   (bank1_wdata),
    .bank_conflict (bank_conflict)
  );

  // ALU
  logic [3:0] alu_flags;
  logic       alu_issued;

  pea_alu u_alu (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .issue   (issue[2]),
    .slot    (slot[2]),
    .a       (alu_a),
    .b       (alu_b),
    .wr_en   (alu_we),
    .wr_addr (alu_waddr),
    .wr_data (alu_wdata),
    .flags   (alu_flags),
    .issued  (alu_issued)
  );

  // MAU
  logic [3:0] mau_flags_next;
  logic       mau_issued;

  pea_mau u_mau (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .issue      (issue[3]),
    .slot       (slot[3]),
    .a          (mau_a),
    .b          (mau_b),
    .wr_en      (mau_we),
    .wr_addr    (mau_waddr),
    .wr_data    (mau_wdata),
    .flags_next (mau_flags_next),
    .issued_e7  (mau_issued)
  );

  // DSU AND CLUSTER SWITCH
  logic [3:0] dsu_flags_next;
  logic       dsu_issued;

  pea_dsu u_dsu (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .issue         (issue[4]),
    .slot          (slot[4]),
    .a             (dsu_a),
    .b             (dsu_b),
    .pe_index      (pe_index),
    .sw_send_data  (sw_send_data),
    .sw_send_valid (sw_send_valid),
    .sw_recv_sel   (sw_recv_sel),
    .sw_recv_data  (sw_recv_data),
    .sw_recv_valid (sw_recv_valid),
    .wr_en         (dsu_we),
    .wr_addr       (dsu_waddr),
    .wr_data       (dsu_wdata),
    .flags_next    (dsu_flags_next),
    .issued_e7     (dsu_issued)
  );

  // FLAGS
  pea_flagsel u_flagsel (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .xv_valid       (xv_valid),
    .flag_select    (flag_select),
    .alu_flags      (alu_flags),
    .alu_issued     (alu_issued),
    .mau_flags_next (mau_flags_next),
    .mau_issued     (mau_issued),
    .dsu_flags_next (dsu_flags_next),
    .dsu_issued     (dsu_issued),
    .flag_out_valid (flag_out_valid),
    .flag_out       (flag_out)
  );

  // PASS-THROUGH LINK
  pea_link u_link (
    .clk            (clk),
    .scan_en        (scan_en),
    .link_in_valid  (link_in_valid),
    .link_in_rst_n  (link_in_rst_n),
    .link_in_data   (link_in_data),
    .link_out_valid (link_out_valid),
    .link_out_rst_n (link_out_rst_n),
    .link_out_data  (link_out_data)
  );

  // SCAN
  // Chains are stitched in the layout, so the outputs stay tied low here.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = 8'd0;

endmodule
