// Eight-PE indirect-VLIW SIMD array with its memories, DMA, BIST and register ring.
module pea_top (
  // CLOCKS AND RESETS
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clk_ring,
  input  logic          ring_rst_n,
  input  logic          link_rst_n,

  // BROADCAST
  input  logic          bc_valid,
  input  logic [31:0]   bc_op,
  input  logic [7:0]    bc_mask,

  // FLAGS
  output logic          flag_valid,
  output logic [31:0]   flag_data,
  output logic          flag_ready,

  // DMA CHANNEL 0
  input  logic          dma0_req_valid,
  output logic          dma0_req_ready,
  input  logic          dma0_req_write,
  input  logic [11:0]   dma0_req_addr,
  input  logic [63:0]   dma0_req_wdata,
  output logic          dma0_rsp_valid,
  input  logic          dma0_rsp_ready,
  output logic [63:0]   dma0_rsp_rdata,

  // DMA CHANNEL 1
  input  logic          dma1_req_valid,
  output logic          dma1_req_ready,
  input  logic          dma1_req_write,
  input  logic [11:0]   dma1_req_addr,
  input  logic [63:0]   dma1_req_wdata,
  output logic          dma1_rsp_valid,
  input  logic          dma1_rsp_ready,
  output logic [63:0]   dma1_rsp_rdata,

  // PASS-THROUGH LINK
  input  logic          link_in_valid,
  input  logic [287:0]  link_in_data,
  output logic          link_out_valid,
  output logic [287:0]  link_out_data,

  // REGISTER RING
  input  logic          ring_si,
  output logic          ring_so,
  input  logic          ring_shift,
  input  logic          ring_capture,
  input  logic          ring_update,

  // TEST
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic          scan_ring_in,
  output logic          scan_ring_out
);

  // RESET PIPELINE
  logic row_a_rst_n;
  logic row_b_rst_n;
  logic array_ready;
  logic link_open;

  pea_rstpipe u_rstpipe (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_rst_n  (link_rst_n),
    .row_a_rst_n (row_a_rst_n),
    .row_b_rst_n (row_b_rst_n),
    .array_ready (array_ready),
    .link_open   (link_open)
  );

  // BROADCAST
  logic        bist_hold;
  logic        row_a_valid;
  logic [31:0] row_a_op;
  logic [3:0]  row_a_mask;
  logic        row_b_valid;
  logic [31:0] row_b_op;
  logic [3:0]  row_b_mask;
  logic        quiet;

  pea_bcast u_bcast (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .array_ready (array_ready),
    .bist_hold   (bist_hold),
    .bc_valid    (bc_valid),
    .bc_op       (bc_op),
    .bc_mask     (bc_mask),
    .flag_ready  (flag_ready),
    .row_a_valid (row_a_valid),
    .row_a_op    (row_a_op),
    .row_a_mask  (row_a_mask),
    .row_b_valid (row_b_valid),
    .row_b_op    (row_b_op),
    .row_b_mask  (row_b_mask),
    .quiet       (quiet)
  );

  // TILES
  logic [7:0][31:0]  sw_send_data;
  logic [7:0]        sw_send_valid;
  logic [7:0][2:0]   sw_recv_sel;
  logic [7:0][31:0]  sw_recv_data;
  logic [7:0]        sw_recv_valid;
  logic [7:0]        tile_flag_valid;
  logic [7:0][3:0]   tile_flag;
  logic [7:0]        tile_conflict;
  logic [8:0][7:0]   scan_chain;
  logic [7:0][5:0]   tile_line_addr;
  logic [7:0]        tile_line_ce;
  logic [7:0]        tile_line_we;
  logic [7:0][167:0] tile_line_wdata;
  logic [7:0][255:0] line_rdata;
  logic [7:0][7:0]   tile_bank0_addr;
  logic [7:0]        tile_bank0_ce;
  logic [7:0]        tile_bank0_we;
  logic [7:0][63:0]  tile_bank0_wdata;
  logic [7:0][7:0]   tile_bank1_addr;
  logic [7:0]        tile_bank1_ce;
  logic [7:0]        tile_bank1_we;
  logic [7:0][63:0]  tile_bank1_wdata;
  logic [15:0][63:0] bank_rdata;
  logic [7:0]        link_valid;
  logic [6:0]        link_rst;
  logic              unused_link_rst_n;
  logic [7:0][287:0] link_data;

  pea_tile u_tile_0 (
    .clk            (clk),
    .rst_n_in       (row_a_rst_n),
    .bc_valid_in    (row_a_valid),
    .bc_op_in       (row_a_op),
    .bc_mask_in     (row_a_mask[0]),
    .pe_index       (3'd0),
    .sw_send_data   (sw_send_data[0]),
    .sw_send_valid  (sw_send_valid[0]),
    .sw_recv_sel    (sw_recv_sel[0]),
    .sw_recv_data   (sw_recv_data[0]),
    .sw_recv_valid  (sw_recv_valid[0]),
    .flag_out_valid (tile_flag_valid[0]),
    .flag_out       (tile_flag[0]),
    .bank_conflict  (tile_conflict[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1]),
    .line_addr      (tile_line_addr[0]),
    .line_ce        (tile_line_ce[0]),
    .line_we        (tile_line_we[0]),
    .line_wdata     (tile_line_wdata[0]),
    .line_rdata     (line_rdata[0][167:0]),
    .bank0_addr     (tile_bank0_addr[0]),
    .bank0_ce       (tile_bank0_ce[0]),
    .bank0_we       (tile_bank0_we[0]),
    .bank0_wdata    (tile_bank0_wdata[0]),
    .bank0_rdata    (bank_rdata[0]),
    .bank1_addr     (tile_bank1_addr[0]),
    .bank1_ce       (tile_bank1_ce[0]),
    .bank1_we       (tile_bank1_we[0]),
    .bank1_wdata    (tile_bank1_wdata[0]),
    .bank1_rdata    (bank_rdata[1]),
    .link_in_valid  (link_in_valid),
    .link_in_rst_n  (link_rst_n),
    .link_in_data   (link_in_data),
    .link_out_valid (link_valid[0]),
    .link_out_rst_n (link_rst[0]),
    .link_out_data  (link_data[0])
  );

  pea_tile u_tile_1 (
    .clk            (clk),
    .rst_n_in       (row_a_rst_n),
    .bc_valid_in    (row_a_valid),
    .bc_op_in       (row_a_op),
    .bc_mask_in     (row_a_mask[1]),
    .pe_index       (3'd1),
    .sw_send_data   (sw_send_data[1]),
    .sw_send_valid  (sw_send_valid[1]),
    .sw_recv_sel    (sw_recv_sel[1]),
    .sw_recv_data   (sw_recv_data[1]),
    .sw_recv_valid  (sw_recv_valid[1]),
    .flag_out_valid (tile_flag_valid[1]),
    .flag_out       (tile_flag[1]),
    .bank_conflict  (tile_conflict[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2]),
    .line_addr      (tile_line_addr[1]),
    .line_ce        (tile_line_ce[1]),
    .line_we        (tile_line_we[1]),
    .line_wdata     (tile_line_wdata[1]),
    .line_rdata     (line_rdata[1][167:0]),
    .bank0_addr     (tile_bank0_addr[1]),
    .bank0_ce       (tile_bank0_ce[1]),
    .bank0_we       (tile_bank0_we[1]),
    .bank0_wdata    (tile_bank0_wdata[1]),
    .bank0_rdata    (bank_rdata[2]),
    .bank1_addr     (tile_bank1_addr[1]),
    .bank1_ce       (tile_bank1_ce[1]),
    .bank1_we       (tile_bank1_we[1]),
    .bank1_wdata    (tile_bank1_wdata[1]),
    .bank1_rdata    (bank_rdata[3]),
    .link_in_valid  (link_valid[0]),
    .link_in_rst_n  (link_rst[0]),
    .link_in_data   (link_data[0]),
    .link_out_valid (link_valid[1]),
    .link_out_rst_n (link_rst[1]),
    .link_out_data  (link_data[1])
  );

  pea_tile u_tile_2 (
    .clk            (clk),
    .rst_n_in       (row_a_rst_n),
    .bc_valid_in    (row_a_valid),
    .bc_op_in       (row_a_op),
    .bc_mask_in     (row_a_mask[2]),
    .pe_index       (3'd2),
    .sw_send_data   (sw_send_data[2]),
    .sw_send_valid  (sw_send_valid[2]),
    .sw_recv_sel    (sw_recv_sel[2]),
    .sw_recv_data   (sw_recv_data[2]),
    .sw_recv_valid  (sw_recv_valid[2]),
    .flag_out_valid (tile_flag_valid[2]),
    .flag_out       (tile_flag[2]),
    .bank_conflict  (tile_conflict[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3]),
    .line_addr      (tile_line_addr[2]),
    .line_ce        (tile_line_ce[2]),
    .line_we        (tile_line_we[2]),
    .line_wdata     (tile_line_wdata[2]),
    .line_rdata     (line_rdata[2][167:0]),
    .bank0_addr     (tile_bank0_addr[2]),
    .bank0_ce       (tile_bank0_ce[2]),
    .bank0_we       (tile_bank0_we[2]),
    .bank0_wdata    (tile_bank0_wdata[2]),
    .bank0_rdata    (bank_rdata[4]),
    .bank1_addr     (tile_bank1_addr[2]),
    .bank1_ce       (tile_bank1_ce[2]),
    .bank1_we       (tile_bank1_we[2]),
    .bank1_wdata    (tile_bank1_wdata[2]),
    .bank1_rdata    (bank_rdata[5]),
    .link_in_valid  (link_valid[1]),
    .link_in_rst_n  (link_rst[1]),
    .link_in_data   (link_data[1]),
    .link_out_valid (link_valid[2]),
    .link_out_rst_n (link_rst[2]),
    .link_out_data  (link_data[2])
  );

  pea_tile u_tile_3 (
    .clk            (clk),
    .rst_n_in       (row_a_rst_n),
    .bc_valid_in    (row_a_valid),
    .bc_op_in       (row_a_op),
    .bc_mask_in     (row_a_mask[3]),
    .pe_index       (3'd3),
    .sw_send_data   (sw_send_data[3]),
    .sw_send_valid  (sw_send_valid[3]),
    .sw_recv_sel    (sw_recv_sel[3]),
    .sw_recv_data   (sw_recv_data[3]),
    .sw_recv_valid  (sw_recv_valid[3]),
    .flag_out_valid (tile_flag_valid[3]),
    .flag_out       (tile_flag[3]),
    .bank_conflict  (tile_conflict[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4]),
    .line_addr      (tile_line_addr[3]),
    .line_ce        (tile_line_ce[3]),
    .line_we        (tile_line_we[3]),
    .line_wdata     (tile_line_wdata[3]),
    .line_rdata     (line_rdata[3][167:0]),
    .bank0_addr     (tile_bank0_addr[3]),
    .bank0_ce       (tile_bank0_ce[3]),
    .bank0_we       (tile_bank0_we[3]),
    .bank0_wdata    (tile_bank0_wdata[3]),
    .bank0_rdata    (bank_rdata[6]),
    .bank1_addr     (tile_bank1_addr[3]),
    .bank1_ce       (tile_bank1_ce[3]),
    .bank1_we       (tile_bank1_we[3]),
    .bank1_wdata    (tile_bank1_wdata[3]),
    .bank1_rdata    (bank_rdata[7]),
    .link_in_valid  (link_valid[2]),
    .link_in_rst_n  (link_rst[2]),
    .link_in_data   (link_data[2]),
    .link_out_valid (link_valid[3]),
    .link_out_rst_n (link_rst[3]),
    .link_out_data  (link_data[3])
  );

  pea_tile u_tile_4 (
    .clk            (clk),
    .rst_n_in       (row_b_rst_n),
    .bc_valid_in    (row_b_valid),
    .bc_op_in       (row_b_op),
    .bc_mask_in     (row_b_mask[0]),
    .pe_index       (3'd4),
    .sw_send_data   (sw_send_data[4]),
    .sw_send_valid  (sw_send_valid[4]),
    .sw_recv_sel    (sw_recv_sel[4]),
    .sw_recv_data   (sw_recv_data[4]),
    .sw_recv_valid  (sw_recv_valid[4]),
    .flag_out_valid (tile_flag_valid[4]),
    .flag_out       (tile_flag[4]),
    .bank_conflict  (tile_conflict[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_chain[5]),
    .line_addr      (tile_line_addr[4]),
    .line_ce        (tile_line_ce[4]),
    .line_we        (tile_line_we[4]),
    .line_wdata     (tile_line_wdata[4]),
    .line_rdata     (line_rdata[4][167:0]),
    .bank0_addr     (tile_bank0_addr[4]),
    .bank0_ce       (tile_bank0_ce[4]),
    .bank0_we       (tile_bank0_we[4]),
    .bank0_wdata    (tile_bank0_wdata[4]),
    .bank0_rdata    (bank_rdata[8]),
    .bank1_addr     (tile_bank1_addr[4]),
    .bank1_ce       (tile_bank1_ce[4]),
    .bank1_we       (tile_bank1_we[4]),
    .bank1_wdata    (tile_bank1_wdata[4]),
    .bank1_rdata    (bank_rdata[9]),
    .link_in_valid  (link_valid[3]),
    .link_in_rst_n  (link_rst[3]),
    .link_in_data   (link_data[3]),
    .link_out_valid (link_valid[4]),
    .link_out_rst_n (link_rst[4]),
    .link_out_data  (link_data[4])
  );

  pea_tile u_tile_5 (
    .clk            (clk),
    .rst_n_in       (row_b_rst_n),
    .bc_valid_in    (row_b_valid),
    .bc_op_in       (row_b_op),
    .bc_mask_in     (row_b_mask[1]),
    .pe_index       (3'd5),
    .sw_send_data   (sw_send_data[5]),
    .sw_send_valid  (sw_send_valid[5]),
    .sw_recv_sel    (sw_recv_sel[5]),
    .sw_recv_data   (sw_recv_data[5]),
    .sw_recv_valid  (sw_recv_valid[5]),
    .flag_out_valid (tile_flag_valid[5]),
    .flag_out       (tile_flag[5]),
    .bank_conflict  (tile_conflict[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[5]),
    .scan_out       (scan_chain[6]),
    .line_addr      (tile_line_addr[5]),
    .line_ce        (tile_line_ce[5]),
    .line_we        (tile_line_we[5]),
    .line_wdata     (tile_line_wdata[5]),
    .line_rdata     (line_rdata[5][167:0]),
    .bank0_addr     (tile_bank0_addr[5]),
    .bank0_ce       (tile_bank0_ce[5]),
    .bank0_we       (tile_bank0_we[5]),
    .bank0_wdata    (tile_bank0_wdata[5]),
    .bank0_rdata    (bank_rdata[10]),
    .bank1_addr     (tile_bank1_addr[5]),
    .bank1_ce       (tile_bank1_ce[5]),
    .bank1_we       (tile_bank1_we[5]),
    .bank1_wdata    (tile_bank1_wdata[5]),
    .bank1_rdata    (bank_rdata[11]),
    .link_in_valid  (link_valid[4]),
    .link_in_rst_n  (link_rst[4]),
    .link_in_data   (link_data[4]),
    .link_out_valid (link_valid[5]),
    .link_out_rst_n (link_rst[5]),
    .link_out_data  (link_data[5])
  );

  pea_tile u_tile_6 (
    .clk            (clk),
    .rst_n_in       (row_b_rst_n),
    .bc_valid_in    (row_b_valid),
    .bc_op_in       (row_b_op),
    .bc_mask_in     (row_b_mask[2]),
    .pe_index       (3'd6),
    .sw_send_data   (sw_send_data[6]),
    .sw_send_valid  (sw_send_valid[6]),
    .sw_recv_sel    (sw_recv_sel[6]),
    .sw_recv_data   (sw_recv_data[6]),
    .sw_recv_valid  (sw_recv_valid[6]),
    .flag_out_valid (tile_flag_valid[6]),
    .flag_out       (tile_flag[6]),
    .bank_conflict  (tile_conflict[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[6]),
    .scan_out       (scan_chain[7]),
    .line_addr      (tile_line_addr[6]),
    .line_ce        (tile_line_ce[6]),
    .line_we        (tile_line_we[6]),
    .line_wdata     (tile_line_wdata[6]),
    .line_rdata     (line_rdata[6][167:0]),
    .bank0_addr     (tile_bank0_addr[6]),
    .bank0_ce       (tile_bank0_ce[6]),
    .bank0_we       (tile_bank0_we[6]),
    .bank0_wdata    (tile_bank0_wdata[6]),
    .bank0_rdata    (bank_rdata[12]),
    .bank1_addr     (tile_bank1_addr[6]),
    .bank1_ce       (tile_bank1_ce[6]),
    .bank1_we       (tile_bank1_we[6]),
    .bank1_wdata    (tile_bank1_wdata[6]),
    .bank1_rdata    (bank_rdata[13]),
    .link_in_valid  (link_valid[5]),
    .link_in_rst_n  (link_rst[5]),
    .link_in_data   (link_data[5]),
    .link_out_valid (link_valid[6]),
    .link_out_rst_n (link_rst[6]),
    .link_out_data  (link_data[6])
  );

  pea_tile u_tile_7 (
    .clk            (clk),
    .rst_n_in       (row_b_rst_n),
    .bc_valid_in    (row_b_valid),
    .bc_op_in       (row_b_op),
    .bc_mask_in     (row_b_mask[3]),
    .pe_index       (3'd7),
    .sw_send_data   (sw_send_data[7]),
    .sw_send_valid  (sw_send_valid[7]),
    .sw_recv_sel    (sw_recv_sel[7]),
    .sw_recv_data   (sw_recv_data[7]),
    .sw_recv_valid  (sw_recv_valid[7]),
    .flag_out_valid (tile_flag_valid[7]),
    .flag_out       (tile_flag[7]),
    .bank_conflict  (tile_conflict[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[7]),
    .scan_out       (scan_chain[8]),
    .line_addr      (tile_line_addr[7]),
    .line_ce        (tile_line_ce[7]),
    .line_we        (tile_line_we[7]),
    .line_wdata     (tile_line_wdata[7]),
    .line_rdata     (line_rdata[7][167:0]),
    .bank0_addr     (tile_bank0_addr[7]),
    .bank0_ce       (tile_bank0_ce[7]),
    .bank0_we       (tile_bank0_we[7]),
    .bank0_wdata    (tile_bank0_wdata[7]),
    .bank0_rdata    (bank_rdata[14]),
    .bank1_addr     (tile_bank1_addr[7]),
    .bank1_ce       (tile_bank1_ce[7]),
    .bank1_we       (tile_bank1_we[7]),
    .bank1_wdata    (tile_bank1_wdata[7]),
    .bank1_rdata    (bank_rdata[15]),
    .link_in_valid  (link_valid[6]),
    .link_in_rst_n  (link_rst[6]),
    .link_in_data   (link_data[6]),
    .link_out_valid (link_valid[7]),
    .link_out_rst_n (unused_link_rst_n),
    .link_out_data  (link_data[7])
  );

  // SCAN
  // The top's chains run through the tiles in index order. The clk_ring chain
  // is stitched in the layout, so its output stays tied low here.
  logic unused_scan_ring_in;

  assign scan_chain[0]       = scan_in;
  assign scan_out            = scan_chain[8];
  assign scan_ring_out       = 1'b0;
  assign unused_scan_ring_in = scan_ring_in;

  // PASS-THROUGH LINK
  // The top's own copy of link_rst_n blocks the words that were ahead of the
  // reset in the tiles, which the reset travelling with the link cannot reach.
  assign link_out_valid = link_valid[7] & link_open;
  assign link_out_data  = link_data[7];

  // CLUSTER SWITCH
  pea_switch u_switch (
    .send_data  (sw_send_data),
    .send_valid (sw_send_valid),
    .recv_sel   (sw_recv_sel),
    .recv_data  (sw_recv_data),
    .recv_valid (sw_recv_valid)
  );

  // FLAGS AND CONFLICTS
  logic       conflict_clear;
  logic [7:0] conflict;

  pea_flagcol u_flagcol (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .array_ready         (array_ready),
    .tile_flag_valid     (tile_flag_valid),
    .tile_flag           (tile_flag),
    .tile_conflict       (tile_conflict),
    .ring_conflict_clear (conflict_clear),
    .flag_valid          (flag_valid),
    .flag_data           (flag_data),
    .conflict            (conflict)
  );

  // DMA CHANNELS
  logic              dma_open;
  logic [15:0]       dma0_try;
  logic              dma0_write;
  logic [7:0]        dma0_addr;
  logic [63:0]       dma0_wdata;
  logic [7:0][1:0]   dma0_grant;
  logic              dma0_idle;
  logic [15:0]       dma1_try;
  logic              dma1_write;
  logic [7:0]        dma1_addr;
  logic [63:0]       dma1_wdata;
  logic [7:0][1:0]   dma1_grant;
  logic              dma1_idle;

  assign dma_open = array_ready & ~bist_hold;

  pea_dma u_dma0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .open       (dma_open),
    .req_valid  (dma0_req_valid),
    .req_ready  (dma0_req_ready),
    .req_write  (dma0_req_write),
    .req_addr   (dma0_req_addr),
    .req_wdata  (dma0_req_wdata),
    .rsp_valid  (dma0_rsp_valid),
    .rsp_ready  (dma0_rsp_ready),
    .rsp_rdata  (dma0_rsp_rdata),
    .bank_try   (dma0_try),
    .bank_write (dma0_write),
    .bank_addr  (dma0_addr),
    .bank_wdata (dma0_wdata),
    .granted    (|dma0_grant),
    .bank_rdata (bank_rdata),
    .idle       (dma0_idle)
  );

  pea_dma u_dma1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .open       (dma_open),
    .req_valid  (dma1_req_valid),
    .req_ready  (dma1_req_ready),
    .req_write  (dma1_req_write),
    .req_addr   (dma1_req_addr),
    .req_wdata  (dma1_req_wdata),
    .rsp_valid  (dma1_rsp_valid),
    .rsp_ready  (dma1_rsp_ready),
    .rsp_rdata  (dma1_rsp_rdata),
    .bank_try   (dma1_try),
    .bank_write (dma1_write),
    .bank_addr  (dma1_addr),
    .bank_wdata (dma1_wdata),
    .granted    (|dma1_grant),
    .bank_rdata (bank_rdata),
    .idle       (dma1_idle)
  );

  // BIST
  logic        bist_request;
  logic        bist_run;
  logic        bist_line_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_ack;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_stopped;
  logic        bist_clear;
  logic [23:0] bist_fail;

  pea_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ring_request (bist_request),
    .ring_clear   (bist_clear),
    .quiet        (quiet),
    .dma_idle     (dma0_idle & dma1_idle),
    .hold         (bist_hold),
    .run          (bist_run),
    .line_ce      (bist_line_ce),
    .we           (bist_we),
    .addr         (bist_addr),
    .data         (bist_data),
    .bank_rdata   (bank_rdata),
    .line_rdata   (line_rdata),
    .ack          (bist_ack),
    .busy         (bist_busy),
    .done         (bist_done),
    .stopped      (bist_stopped),
    .fail         (bist_fail)
  );

  // MEMORIES
  for (genvar p = 0; p < 8; p++) begin : g_pe
    logic         bank0_ce;
    logic         bank0_we;
    logic [7:0]   bank0_addr;
    logic [63:0]  bank0_wdata;
    logic         bank1_ce;
    logic         bank1_we;
    logic [7:0]   bank1_addr;
    logic [63:0]  bank1_wdata;
    logic         line_ce;
    logic         line_we;
    logic [5:0]   line_addr;
    logic [167:0] line_wdata;
    logic         line_spare_wdata;

    pea_memctl u_memctl (
      .test_mode        (test_mode),
      .tile_bank0_addr  (tile_bank0_addr[p]),
      .tile_bank0_ce    (tile_bank0_ce[p]),
      .tile_bank0_we    (tile_bank0_we[p]),
      .tile_bank0_wdata (tile_bank0_wdata[p]),
      .tile_bank1_addr  (tile_bank1_addr[p]),
      .tile_bank1_ce    (tile_bank1_ce[p]),
      .tile_bank1_we    (tile_bank1_we[p]),
      .tile_bank1_wdata (tile_bank1_wdata[p]),
      .tile_line_addr   (tile_line_addr[p]),
      .tile_line_ce     (tile_line_ce[p]),
      .tile_line_we     (tile_line_we[p]),
      .tile_line_wdata  (tile_line_wdata[p]),
      .dma0_try         (dma0_try[2*p +: 2]),
      .dma0_write       (dma0_write),
      .dma0_addr        (dma0_addr),
      .dma0_wdata       (dma0_wdata),
      .dma0_grant       (dma0_grant[p]),
      .dma1_try         (dma1_try[2*p +: 2]),
      .dma1_write       (dma1_write),
      .dma1_addr        (dma1_addr),
      .dma1_wdata       (dma1_wdata),
      .dma1_grant       (dma1_grant[p]),
      .bist_run         (bist_run),
      .bist_line_ce     (bist_line_ce),
      .bist_we          (bist_we),
      .bist_addr        (bist_addr),
      .bist_data        (bist_data),
      .bank0_ce         (bank0_ce),
      .bank0_we         (bank0_we),
      .bank0_addr       (bank0_addr),
      .bank0_wdata      (bank0_wdata),
      .bank1_ce         (bank1_ce),
      .bank1_we         (bank1_we),
      .bank1_addr       (bank1_addr),
      .bank1_wdata      (bank1_wdata),
      .line_ce          (line_ce),
      .line_we          (line_we),
      .line_addr        (line_addr),
      .line_wdata       (line_wdata),
      .line_spare_wdata (line_spare_wdata)
    );

    sram_bank u_bank0 (
      .clk   (clk),
      .ce    (bank0_ce),
      .we    (bank0_we),
      .addr  (bank0_addr),
      .wdata (bank0_wdata),
      .rdata (bank_rdata[2*p])
    );

    sram_bank u_bank1 (
      .clk   (clk),
      .ce    (bank1_ce),
      .we    (bank1_we),
      .addr  (bank1_addr),
      .wdata (bank1_wdata),
      .rdata (bank_rdata[2*p + 1])
    );

    sram_line u_line (
      .clk         (clk),
      .ce          (line_ce),
      .we          (line_we),
      .addr        (line_addr),
      .wdata       (line_wdata),
      .spare_wdata (line_spare_wdata),
      .rdata       (line_rdata[p][167:0]),
      .spare_rdata (line_rdata[p][255:168])
    );
  end

  // REGISTER RING
  pea_ring u_ring (
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .ring_si        (ring_si),
    .ring_so        (ring_so),
    .ring_shift     (ring_shift),
    .ring_capture   (ring_capture),
    .ring_update    (ring_update),
    .bist_ack       (bist_ack),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_stopped   (bist_stopped),
    .conflict       (conflict),
    .fail           (bist_fail),
    .bist_request   (bist_request),
    .bist_clear     (bist_clear),
    .conflict_clear (conflict_clear)
  );

endmodule
