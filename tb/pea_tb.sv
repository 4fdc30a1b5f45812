`timescale 1ns/1ps

module pea_tb;

  import pea_model_pkg::*;
  import pea_stim_pkg::*;

  // CLOCKS
  real  period_ns;
  logic clk;
  logic clk_ring;

  localparam real RING_NS    = 10.0;
  localparam real RING_PHASE = 3.3;   // keeps ring edges away from every clk edge at 1.25 ns

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A test moves the ring's phase by setting ring_delay_ns, which stretches the next low half-cycle once.
  // ring_next_ns is set before the falling edge, so the ring agent reads the time of the coming rise.
  real ring_delay_ns;
  real ring_next_ns;

  initial begin
    clk_ring = 1'b0;
    ring_delay_ns = 0.0;
    ring_next_ns = RING_PHASE;
    #(RING_PHASE);
    forever begin
      clk_ring = 1'b1;
      #(RING_NS / 2.0);
      ring_next_ns = $realtime + RING_NS / 2.0 + ring_delay_ns;
      ring_delay_ns = 0.0;
      clk_ring = 1'b0;
      #(ring_next_ns - $realtime);
    end
  end

  // DUT PORTS
  logic          rst_n;
  logic          ring_rst_n;
  logic          link_rst_n;
  logic          bc_valid;
  logic [31:0]   bc_op;
  logic [7:0]    bc_mask;
  logic          flag_valid;
  logic [31:0]   flag_data;
  logic          flag_ready;
  logic          dma0_req_valid;
  logic          dma0_req_ready;
  logic          dma0_req_write;
  logic [11:0]   dma0_req_addr;
  logic [63:0]   dma0_req_wdata;
  logic          dma0_rsp_valid;
  logic          dma0_rsp_ready;
  logic [63:0]   dma0_rsp_rdata;
  logic          dma1_req_valid;
  logic          dma1_req_ready;
  logic          dma1_req_write;
  logic [11:0]   dma1_req_addr;
  logic [63:0]   dma1_req_wdata;
  logic          dma1_rsp_valid;
  logic          dma1_rsp_ready;
  logic [63:0]   dma1_rsp_rdata;
  logic          link_in_valid;
  logic [287:0]  link_in_data;
  logic          link_out_valid;
  logic [287:0]  link_out_data;
  logic          ring_si;
  logic          ring_so;
  logic          ring_shift;
  logic          ring_capture;
  logic          ring_update;
  logic          scan_en;
  logic          test_mode;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;
  logic          scan_ring_in;
  logic          scan_ring_out;

  pea_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .link_rst_n     (link_rst_n),
    .bc_valid       (bc_valid),
    .bc_op          (bc_op),
    .bc_mask        (bc_mask),
    .flag_valid     (flag_valid),
    .flag_data      (flag_data),
    .flag_ready     (flag_ready),
    .dma0_req_valid (dma0_req_valid),
    .dma0_req_ready (dma0_req_ready),
    .dma0_req_write (dma0_req_write),
    .dma0_req_addr  (dma0_req_addr),
    .dma0_req_wdata (dma0_req_wdata),
    .dma0_rsp_valid (dma0_rsp_valid),
    .dma0_rsp_ready (dma0_rsp_ready),
    .dma0_rsp_rdata (dma0_rsp_rdata),
    .dma1_req_valid (dma1_req_valid),
    .dma1_req_ready (dma1_req_ready),
    .dma1_req_write (dma1_req_write),
    .dma1_req_addr  (dma1_req_addr),
    .dma1_req_wdata (dma1_req_wdata),
    .dma1_rsp_valid (dma1_rsp_valid),
    .dma1_rsp_ready (dma1_rsp_ready),
    .dma1_rsp_rdata (dma1_rsp_rdata),
    .link_in_valid  (link_in_valid),
    .link_in_data   (link_in_data),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .ring_si        (ring_si),
    .ring_so        (ring_so),
    .ring_shift     (ring_shift),
    .ring_capture   (ring_capture),
    .ring_update    (ring_update),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_ring_in   (scan_ring_in),
    .scan_ring_out  (scan_ring_out)
  );

  // MODEL AND BENCH STATE
  pea_model model;
  string    test_name;
  int       seed;
  longint   cycle;          // index of the clk edge that ends the current cycle
  int       bench_errors;
  bit       finished;

  function automatic void bench_fail(string msg);
    bench_errors++;
    $display("BENCH CHECK cycle %0d: %s", cycle, msg);
  endfunction

  // STIMULUS AND AGENT STATE
  pea_stim st;
  int      rsp_ready_pct [2];
  longint  dma_accept_cycle [2];
  longint  dma_accepts [2];
  longint  dma_responses [2];
  logic    rst_ctl;
  logic    link_rst_ctl;
  int      link_mode;        // 0 off, 1 every cycle, 2 random
  bit      quiet;            // idle buses held at zero instead of random values
  longint  flag_window_lo;
  longint  flag_window_hi;
  longint  flag_window_count;

  // PLANNED CORE RESET
  // A core reset on the edge `plan_offset` after the edge that a flag_ready change names: s when it
  // falls, f when it rises. It is placed in the cycle that shows the change, so an offset of 1 works.
  bit      plan_armed;
  bit      plan_rise;
  int      plan_offset;
  int      plan_length;
  longint  plan_base;        // s or f
  longint  plan_first;       // first edge of the reset
  logic    ready_last;

  // CORE CYCLE
  // Runs in the middle of each clk cycle: samples that cycle's outputs, chooses its inputs,
  // steps the model through the coming edge and drives the pins.
  task automatic core_cycle();
    core_in_t  in;
    core_out_t out;
    bc_item_t  item;

    out.flag_valid     = flag_valid;
    out.flag_data      = flag_data;
    out.flag_ready     = flag_ready;
    out.req_ready      = {dma1_req_ready, dma0_req_ready};
    out.rsp_valid      = {dma1_rsp_valid, dma0_rsp_valid};
    out.rsp_rdata[0]   = dma0_rsp_rdata;
    out.rsp_rdata[1]   = dma1_rsp_rdata;
    out.link_out_valid = link_out_valid;
    out.link_out_data  = link_out_data;

    if (flag_valid === 1'b1 && cycle >= flag_window_lo && cycle < flag_window_hi)
      flag_window_count++;

    // planned core reset
    if (plan_armed && ready_last === !plan_rise && flag_ready === plan_rise) begin
      plan_base = cycle - 1;
      plan_first = plan_base + plan_offset;
      plan_armed = 0;
    end
    ready_last = flag_ready;

    // broadcast
    in.bc_valid = 1'b0;
    in.bc_op = quiet ? 32'd0 : st.rnd32();
    in.bc_mask = quiet ? 8'd0 : 8'(st.rnd(256));
    if (st.bc_q.size() > 0) begin
      item = st.bc_q[0];
      if (item.kind == 2'(BC_BUBBLE))
        void'(st.bc_q.pop_front());
      else if (item.kind == 2'(BC_FORCE) || flag_ready === 1'b1) begin
        in.bc_valid = 1'b1;
        in.bc_op = item.word;
        in.bc_mask = item.mask;
        void'(st.bc_q.pop_front());
      end
    end

    // DMA masters, reset with the array
    for (int k = 0; k < 2; k++) begin
      in.req_valid[k] = 1'b0;
      in.req_write[k] = quiet ? 1'b0 : 1'(st.rnd(2));
      in.req_addr[k] = quiet ? 12'd0 : 12'(st.rnd(4096));
      in.req_wdata[k] = quiet ? 64'd0 : st.rnd64();
      if (st.dma_q[k].size() > 0 && st.dma_q[k][0].not_before <= cycle && rst_ctl) begin
        in.req_valid[k] = 1'b1;
        in.req_write[k] = st.dma_q[k][0].write;
        in.req_addr[k] = st.dma_q[k][0].addr;
        in.req_wdata[k] = st.dma_q[k][0].wdata;
        if (out.req_ready[k] === 1'b1) begin
          void'(st.dma_q[k].pop_front());
          dma_accept_cycle[k] = cycle;
          dma_accepts[k]++;
        end
      end
      in.rsp_ready[k] = (st.rnd(100) < rsp_ready_pct[k]);
      if (out.rsp_valid[k] === 1'b1 && in.rsp_ready[k])
        dma_responses[k]++;
    end

    // link
    in.link_in_valid = (link_mode == 1) || (link_mode == 2 && st.rnd(2) == 1);
    for (int i = 0; i < 9; i++)
      in.link_in_data[32*i +: 32] = (quiet && !in.link_in_valid) ? 32'd0 : st.rnd32();

    in.rst_n = rst_ctl && !(cycle >= plan_first && cycle < plan_first + plan_length);
    in.link_rst_n = link_rst_ctl;

    model.step(in, out, $realtime + period_ns / 2.0);

    rst_n = in.rst_n;
    link_rst_n = in.link_rst_n;
    bc_valid = in.bc_valid;
    bc_op = in.bc_op;
    bc_mask = in.bc_mask;
    dma0_req_valid = in.req_valid[0];
    dma0_req_write = in.req_write[0];
    dma0_req_addr = in.req_addr[0];
    dma0_req_wdata = in.req_wdata[0];
    dma0_rsp_ready = in.rsp_ready[0];
    dma1_req_valid = in.req_valid[1];
    dma1_req_write = in.req_write[1];
    dma1_req_addr = in.req_addr[1];
    dma1_req_wdata = in.req_wdata[1];
    dma1_rsp_ready = in.rsp_ready[1];
    link_in_valid = in.link_in_valid;
    link_in_data = in.link_in_data;
    cycle++;
  endtask

  // RING CYCLE
  task automatic ring_cycle();
    ring_in_t   in;
    ring_item_t item;
    logic       so;
    so = ring_so;
    item = '{rst_n: 1'b1, default: 1'b0};
    if (st.ring_q.size() > 0)
      item = st.ring_q.pop_front();
    if (item.sample)
      st.ring_samples.push_back(so);
    in.rst_n = item.rst_n;
    in.shift = item.shift;
    in.capture = item.capture;
    in.update = item.update;
    in.si = item.si;
    model.ring_step(in, so, ring_next_ns);
    ring_rst_n = in.rst_n;
    ring_shift = in.shift;
    ring_capture = in.capture;
    ring_update = in.update;
    ring_si = in.si;
  endtask

  initial begin
    @(negedge clk);
    forever begin
      core_cycle();
      @(negedge clk);
    end
  end

  initial begin
    ring_rst_n = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    ring_si = 1'b0;
    @(negedge clk_ring);
    forever begin
      ring_cycle();
      @(negedge clk_ring);
    end
  end

  // WAITING
  task automatic tick(int n = 1);
    repeat (n) @(posedge clk);
  endtask

  task automatic at_cycle(longint c);
    while (cycle < c)
      @(posedge clk);
  endtask

  task automatic wait_bc();
    while (st.bc_q.size() > 0)
      @(posedge clk);
  endtask

  task automatic drain(int n = 14);
    wait_bc();
    tick(n);
  endtask

  task automatic wait_dma();
    while (st.dma_q[0].size() > 0 || st.dma_q[1].size() > 0 || model.dq[0].size() > 0 || model.dq[1].size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_ring();
    while (st.ring_q.size() > 0)
      @(posedge clk);
  endtask

  // RING READS
  task automatic ring_collect(output logic [39:0] status);
    wait_ring();
    while (st.ring_samples.size() < 40)
      @(posedge clk);
    for (int i = 0; i < 40; i++)
      status[i] = st.ring_samples.pop_front();
  endtask

  task automatic ring_read(output logic [39:0] status);
    st.ring_samples.delete();
    st.ring_queue_read();
    ring_collect(status);
  endtask

  function automatic void print_status(logic [39:0] status);
    $display("ring status: ack %0b busy %0b done %0b aborted %0b conflict %02h fail %06h tag %04b",
             status[0], status[1], status[2], status[3], status[11:4], status[35:12], status[39:36]);
  endfunction

  // COMMON SEQUENCES
  task automatic power_up();
    rst_ctl = 1'b0;
    link_rst_ctl = 1'b0;
    st.ring_reset(4);
    tick(14);
    rst_ctl = 1'b1;
    link_rst_ctl = 1'b1;
    while (flag_ready !== 1'b1)
      @(posedge clk);
    wait_ring();
  endtask

  // DMA-writes 16 rows of bank 0 in every PE, then loads them into r0 to r31.
  task automatic load_registers(int row = 0, bit edges = 1);
    st.load_words(row, edges);
    wait_dma();
    st.load_ops(row);
    drain();
  endtask

  // Stores register pairs first..last to bank 1 from `row` on and reads them back through DMA.
  task automatic dump_registers(int first = 0, int last = 15, int row = 128, logic [7:0] pes = 8'hFF);
    st.dump_ops(first, last, row, pes);
    drain();
    st.dump_reads(last - first + 1, row, pes);
    wait_dma();
  endtask

  // Reads the accumulators into r26 to r28 and dumps them.
  task automatic dump_accumulators(int row = 160);
    st.one(st.mau(5, 26, 0, 0));
    st.one(st.mau(6, 27, 0, 0));
    st.one(st.mau(7, 28, 0, 0));
    st.one(w_li(29, 0));
    drain(4);
    dump_registers(13, 14, row);
  endtask

  // Sustained part of a power run, for the power window.
  function automatic void print_window(longint first, longint last);
    $display("FIGURE load_from_ns %0.3f", model.edge_time(first));
    $display("FIGURE load_to_ns %0.3f", model.edge_time(last));
  endfunction

  task automatic finish_test();
    drain(20);
    wait_dma();
    wait_ring();
    tick(20);
    finished = 1;
    $display("run %s: %0d cycles, %0d words accepted, %0d XVs, %0d flag words, %0d link words, DMA %0d/%0d responses",
             test_name, cycle, model.accepted_words, model.accepted_xv, model.flag_words, model.link_words_out,
             dma_responses[0], dma_responses[1]);
    $display("checked: %0d flag nibbles, %0d DMA read words, %0d link words, %0d ring bits",
             model.flag_nibbles_checked, model.dma_words_checked, model.link_words_out, model.ring_bits_checked);
    $display("DMA peak: %0d and %0d requests without a taken response, %0d and %0d waiting for a bank",
             model.dma_peak[0], model.dma_peak[1], model.dma_peak_waiting[0], model.dma_peak_waiting[1]);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors != 0 || bench_errors != 0) begin
      $display("%0d model mismatches, %0d bench checks failed", model.errors, bench_errors);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  // TESTS

  // IDLE
  task automatic test_idle();
    longint x0;
    quiet = 1;
    power_up();
    tick(100);
    x0 = cycle;
    tick(2900);
    print_window(x0, cycle);
    finish_test();
  endtask

  // PARTIAL LOAD
  task automatic test_partial();
    logic [4:0][31:0] sl;
    int               n;
    longint           x0;
    power_up();
    link_mode = 0;
    for (int r = 0; r < 64; r++)
      for (int p = 0; p < NPE; p++)
        st.dma_wr(p % 2, p, 0, r, {st.rnd32(), st.rnd32()});
    wait_dma();
    st.one(st.stw(2, 0, 0, 0), 0, 8'h0F);
    st.one(w_li(2, 0), 0, 8'h0F);
    st.one(w_li(3, 0), 0, 8'h0F);
    sl = '0;
    sl[0] = st.ldw(0, 1, 0, 1);
    sl[2] = st.alu(0, 2, 2, 1, 2);
    st.lv(0, sl, 5'b00101, 3, 8'h0F);
    sl[0] = st.ldw(0, 1, 0, -127);
    st.lv(1, sl, 5'b00101, 3, 8'h0F);
    drain(4);

    n = 1600;
    x0 = cycle;
    for (int i = 0; i < n / 2; i++) begin
      st.dma_wr(0, i % 8, 1, i % 256, {st.rnd32(), st.rnd32()});
      st.dma_rd(1, 4 + i % 4, 0, i % 64);
    end
    for (int i = 0; i < n; i++)
      st.xv((i % 128 == 127) ? 1 : 0, 5'b00101, 0, 8'h0F);
    drain();
    print_window(x0 + 16, x0 + n - 16);
    dump_registers(1, 1, 128, 8'h0F);
    finish_test();
  endtask

  // FULL LOAD
  task automatic test_workload();
    logic [4:0][31:0] a, b, bw;
    longint           x0, ops, macs, issued, window;
    int               nxv;
    real              opc, mpc;
    power_up();
    link_mode = 1;
    for (int r = 0; r < 64; r++)
      for (int p = 0; p < NPE; p++)
        st.dma_wr(p / 4, p, 0, r, {st.rnd32(), st.rnd32()});
    wait_dma();

    // starting state
    st.one(st.stw(2, 0, 0, 0));
    st.one(st.stw(2, 0, 4, 512));
    st.one(st.ldw(1, 0, 0, 0));
    st.one(w_li(14, 16'h1234));
    st.one(w_li(15, -5));
    st.one(w_li(10, 7));
    st.one(w_li(11, 9));
    st.one(st.mau(8, 0, 0, 0));

    // even line, odd line, odd line that wraps the load address
    a[0] = st.ldw(0, 0, 0, 1);
    a[1] = st.stw(0, 10, 4, 0);
    a[2] = st.alu(0, 10, 0, 14, 1);
    a[3] = st.mau(1, 12, 0, 1);
    a[4] = st.dsu(8, 14, 1, 0, (1 << 3) | 1);
    b[0] = st.ldw(0, 1, 0, 1);
    b[1] = st.stw(3, 0, 4, 2);
    b[2] = st.alu(1, 11, 1, 15, 0);
    b[3] = st.mau(1, 13, 1, 0);
    b[4] = st.dsu(3, 15, 0, 1);
    bw = b;
    bw[0] = st.ldw(0, 1, 0, -127);
    st.lv(0, a, 5'h1F);
    st.lv(1, b, 5'h1F);
    st.lv(2, bw, 5'h1F);
    drain(6);

    // sustained stream, stores read back by both channels as they land
    nxv = 320;
    x0 = cycle;
    flag_window_lo = x0 + 16 + 10;
    flag_window_hi = x0 + nxv - 16 + 10;
    for (int i = 0; i < nxv; i++)
      st.xv((i % 2 == 0) ? 0 : ((i % 128 == 127) ? 2 : 1), 31, 3 + i % 3);
    for (int k = 0; k < nxv / 2; k++)
      for (int p = 0; p < NPE; p++)
        st.dma_rd(p / 4, p, 1, k, x0 + 2 * k + 12);
    drain();
    if (model.accepted_xv < nxv)
      bench_fail("stream XVs were not all accepted");
    dump_accumulators(200);
    wait_dma();

    model.count_checked(x0 + 16, x0 + nxv - 16, ops, macs, issued);
    window = nxv - 32;
    opc = real'(ops) / real'(window);
    mpc = real'(macs) / real'(window);
    $display("workload window: %0d cycles, %0d flag words, %0d operations issued, %0d checked, %0d MACs checked, %0d stores unread",
             window, flag_window_count, issued, ops, macs, model.pending_stores());
    if (flag_window_count != window)
      bench_fail($sformatf("flag_valid high in %0d of %0d window cycles", flag_window_count, window));
    if (model.pending_stores() != 0)
      bench_fail({"stores not read back:", model.pending_list()});
    if (dma_responses[0] < 600 || dma_responses[1] < 600)
      bench_fail("a DMA channel moved too little data");
    print_window(x0 + 16, x0 + nxv - 16);
    $display("FIGURE ops_per_cycle %0.2f", opc);
    $display("FIGURE macs_per_cycle %0.2f", mpc);
    if (ops != 40 * window || macs != 16 * window)
      bench_fail($sformatf("throughput %0.2f operations and %0.2f MACs a cycle, expected 40 and 16", opc, mpc));
    finish_test();
  endtask

  // INSTRUCTION SET
  int isa_next_rd;
  int isa_row;

  // result registers rotate over r16 to r31 and are dumped every 16 results
  task automatic isa_result_flush();
    drain(4);
    dump_registers(8, 15, isa_row);
    isa_row += 8;
    isa_next_rd = 16;
  endtask

  function automatic int isa_rd();
    return isa_next_rd++;
  endfunction

  task automatic isa_one(logic [31:0] s, int override);
    st.one(s, override);
    if (isa_next_rd > 31)
      isa_result_flush();
  endtask

  task automatic isa_alu();
    int lanes;
    for (int code = 0; code < 16; code++) begin
      lanes = (code <= 1 || (code >= 5 && code <= 8)) ? 3 : 1;
      for (int lane = 0; lane < lanes; lane++)
        for (int pick = 0; pick < 2; pick++) begin
          int ra, rb;
          ra = (pick == 0) ? (code + lane) % 16 : (3 * code + 5 * lane + 7) % 16;
          rb = (pick == 0) ? (code * 5 + lane * 3 + 1) % 16 : (code + 11) % 16;
          if (code >= 9 && code <= 11)
            continue;
          isa_one(st.alu(code, isa_rd(), ra, rb, (lane == 2) ? 3 - pick : lane), 3);
        end
    end
    // immediates
    isa_one(w_addi(isa_rd(), 3, 14'h3FFF), 3);
    isa_one(w_addi(isa_rd(), 2, -16384), 3);
    isa_one(w_addi(isa_rd(), 4, -1), 3);
    isa_one(w_addi(isa_rd(), 3, 1), 3);
    isa_one(w_addi(isa_rd(), 0, 0), 3);
    isa_one(w_li(isa_rd(), 20'h7FFFF), 3);
    isa_one(w_li(isa_rd(), 20'h80000), 3);
    isa_one(w_li(isa_rd(), 0), 3);
    isa_one(w_lui(isa_rd(), 16'hFFFF), 3);
    isa_one(w_lui(isa_rd(), 16'h8000), 3);
    isa_one(w_lui(isa_rd(), 16'h0000), 3);
    isa_result_flush();
  endtask

  task automatic isa_mau();
    logic [4:0][31:0] sl;
    int               l;
    for (int code = 0; code < 16; code++)
      for (int pick = 0; pick < 2; pick++)
        isa_one(st.mau(code, isa_rd(), (code + 7 * pick) % 16, (2 * code + 3 + pick) % 16), 4);
    isa_one(st.mau(8, 0, 0, 0), 4);
    isa_one(st.mau(5, isa_rd(), 0, 0), 4);
    isa_one(st.mau(7, isa_rd(), 0, 0), 4);
    isa_one(st.mau(2, isa_rd(), 13, 14), 4);
    isa_one(st.mau(2, isa_rd(), 6, 13), 4);
    isa_one(st.mau(7, isa_rd(), 0, 0), 4);
    isa_result_flush();

    // accumulator overflow: 0x8000 * 0x8000 products reach 2^39 after 512 steps
    st.one(w_lui(16, 16'h8000));
    st.one(w_li(17, 20'h08000));
    drain(4);
    st.one(st.alu(3, 16, 16, 17));
    drain(4);
    st.one(st.mau(0, 18, 16, 16), 4);
    l = st.scratch();
    sl = '0;
    sl[3] = st.mau(1, 18, 16, 16);
    st.lv(l, sl, 5'b01000, 4);
    for (int i = 0; i < 516; i++)
      st.xv(l, 31, (i % 2 == 0) ? 0 : 4);
    sl[3] = st.mau(2, 19, 16, 16);
    st.lv(l, sl, 5'b01000, 4);
    for (int i = 0; i < 8; i++)
      st.xv(l);
    st.one(st.mau(5, 20, 0, 0), 4);
    st.one(st.mau(6, 21, 0, 0), 4);
    st.one(st.mau(7, 22, 0, 0), 4);
    drain(4);
    dump_registers(8, 11, isa_row);
    isa_row += 4;
    isa_next_rd = 16;
  endtask

  task automatic isa_dsu();
    logic [9:0] auxes [8];
    auxes[0] = 10'h0E4;
    auxes[1] = 10'h01B;
    auxes[2] = 10'h000;
    auxes[3] = 10'h0FF;
    auxes[4] = 10'h01F;
    auxes[5] = 10'h001;
    auxes[6] = 10'h00F;
    auxes[7] = 10'h3B6;
    for (int code = 0; code < 16; code++)
      for (int pick = 0; pick < 3; pick++) begin
        if (code == 8 || code == 9)
          continue;
        isa_one(st.dsu(code, isa_rd(), (code + 5 * pick) % 16, (code * 3 + 7 * pick + 1) % 16,
                    int'(auxes[(code + 3 * pick) % 8])), 5);
      end
    for (int sel = 0; sel < 16; sel++)
      isa_one(st.dsu(6, isa_rd(), sel % 16, (sel + 9) % 16, sel), 5);
    isa_one(st.dsu(8, isa_rd(), 3, 0, 5), 5);
    isa_one(st.dsu(9, 0, 4, 0, 0), 5);
    isa_result_flush();
  endtask

  task automatic isa_mem();
    logic [4:0][31:0] sl;
    // loads from the operand rows in bank 0
    st.one(st.stw(2, 0, 1, 20));
    st.one(st.ldw(0, 16, 1, 1));
    st.one(st.ldw(0, 17, 1, 1));
    st.one(st.ldw(1, 18, 1, 2));
    st.one(st.ldw(1, 21, 1, -4));
    st.one(st.ldw(2, 22, 1, 7));
    st.one(st.ldw(3, 24, 1, 9));
    st.one(st.ldw(0, 23, 1, -3));
    st.one(st.ldw(2, 26, 1, -1));
    for (int code = 4; code < 16; code++)
      st.one(st.ldw(code, 27, 1, 1));
    st.one(st.ldw(2, 28, 1, 0));

    // stores and address operations in bank 1
    st.one(st.stw(2, 0, 2, 512 + 460));
    st.one(st.stw(0, 16, 2, 2));
    st.one(st.stw(1, 18, 2, 3));
    st.one(st.stw(3, 0, 2, 4));
    st.one(st.stw(0, 20, 2, 6));
    st.one(st.stw(1, 22, 2, -3));
    for (int code = 5; code < 16; code++)
      st.one(st.stw(code, 24, 2, 100));
    st.one(st.stw(0, 24, 2, 0));
    st.one(w_li(29, 512 + 476));
    drain(4);
    st.one(st.stw(4, 29, 3, 0));
    st.one(st.stw(0, 26, 3, 2));
    st.one(st.stw(1, 28, 3, 2));

    // load unit and store unit on one address register: the store unit's value is kept
    st.one(st.stw(2, 0, 5, 10));
    sl = '0;
    sl[0] = st.ldw(0, 30, 5, 1);
    sl[1] = st.stw(3, 0, 5, 4);
    st.multi(sl, 5'b00011);
    st.one(st.ldw(2, 31, 5, 0));
    sl[0] = st.ldw(1, 30, 5, 2);
    sl[1] = st.stw(2, 0, 5, 6);
    st.multi(sl, 5'b00011);
    st.one(st.ldw(2, 27, 5, 0));
    drain();
    for (int p = 0; p < NPE; p++)
      for (int r = 230; r < 242; r++)
        st.dma_rd(p % 2, p, 1, r);
    wait_dma();
    dump_registers(8, 15, isa_row);
    isa_row += 8;
    isa_next_rd = 16;
  endtask

  // Result latencies: lines are loaded first, then the XVs run back to back.
  task automatic isa_latency();
    logic [4:0][31:0] sl;
    st.one(w_li(20, 20'h11111));
    st.one(w_li(24, 20'h22222));
    st.one(w_li(28, 20'h33333));
    st.one(w_li(29, 20'h44444));
    st.one(st.stw(2, 0, 1, 4));
    st.one(st.stw(2, 0, 2, 512 + 2 * 50));
    drain();
    sl = '0;
    sl[2] = w_li(20, 20'h0ABCD);
    st.lv(40, sl, 5'b00100, 3);
    sl[2] = st.alu(3, 21, 20, 20);
    st.lv(41, sl, 5'b00100, 3);
    sl[2] = st.alu(3, 22, 20, 20);
    st.lv(42, sl, 5'b00100, 3);
    sl[2] = st.alu(3, 23, 20, 20);
    st.lv(43, sl, 5'b00100, 3);
    sl = '0;
    sl[3] = st.mau(3, 24, 5, 6);
    st.lv(44, sl, 5'b01000, 4);
    sl = '0;
    sl[2] = st.alu(3, 25, 24, 24);
    st.lv(45, sl, 5'b00100, 3);
    sl[2] = st.alu(3, 26, 24, 24);
    st.lv(46, sl, 5'b00100, 3);
    sl = '0;
    sl[4] = st.dsu(4, 28, 7, 0, 3);
    st.lv(47, sl, 5'b10000, 5);
    sl = '0;
    sl[2] = st.alu(3, 30, 28, 28);
    st.lv(48, sl, 5'b00100, 3);
    sl[2] = st.alu(3, 31, 28, 28);
    st.lv(49, sl, 5'b00100, 3);
    drain(4);

    // ALU: n+2 reads the old value, n+3 the new
    st.xv(40);
    st.xv(41);
    st.xv(42);
    st.xv(43);
    // MAU: n+3 old, n+4 new
    st.xv(44);
    st.bubble(2);
    st.xv(45);
    st.xv(46);
    // DSU: n+3 old, n+4 new
    st.xv(47);
    st.bubble(2);
    st.xv(48);
    st.xv(49);
    drain(4);
    dump_registers(10, 15, isa_row);
    isa_row += 6;

    // load: n+5 old, n+6 new
    sl = '0;
    sl[0] = st.ldw(2, 20, 1, 2);
    st.lv(40, sl, 5'b00001, 1);
    sl = '0;
    sl[2] = st.alu(3, 21, 20, 20);
    st.lv(41, sl, 5'b00100, 3);
    sl[2] = st.alu(3, 22, 20, 20);
    st.lv(42, sl, 5'b00100, 3);
    // address register: the next XV sees the new value
    sl = '0;
    sl[1] = st.stw(3, 0, 1, 2);
    st.lv(43, sl, 5'b00010);
    sl = '0;
    sl[0] = st.ldw(2, 23, 1, 0);
    st.lv(44, sl, 5'b00001);
    // accumulators: the next XV sees the new value
    sl = '0;
    sl[3] = st.mau(0, 0, 3, 5);
    st.lv(45, sl, 5'b01000, 4);
    sl[3] = st.mau(5, 24, 0, 0);
    st.lv(46, sl, 5'b01000, 4);
    // store then load of the same word in the next XV
    sl = '0;
    sl[1] = st.stw(1, 8, 2, 0);
    st.lv(47, sl, 5'b00010);
    sl = '0;
    sl[0] = st.ldw(3, 26, 2, 0);
    st.lv(48, sl, 5'b00001);
    drain(4);
    st.xv(40);
    st.bubble(4);
    st.xv(41);
    st.xv(42);
    st.xv(43);
    st.xv(44);
    st.xv(45);
    st.xv(46);
    st.xv(47);
    st.xv(48);
    drain(4);
    dump_registers(10, 13, isa_row);
    isa_row += 4;
  endtask

  // Write-port priority: four writes of r20 meet at one edge.
  task automatic isa_priority();
    logic [4:0][31:0] sl;
    st.one(st.stw(2, 0, 1, 6));
    drain();
    sl = '0;
    sl[0] = st.ldw(2, 20, 1, 0);
    st.lv(40, sl, 5'b00001);
    sl = '0;
    sl[3] = st.mau(3, 20, 3, 4);
    sl[4] = st.dsu(4, 20, 5, 0, 1);
    st.lv(41, sl, 5'b11000);
    sl = '0;
    sl[2] = w_li(20, 20'h5A5A5);
    st.lv(42, sl, 5'b00100);
    sl = '0;
    sl[0] = st.ldw(3, 20, 1, 2);
    st.lv(43, sl, 5'b00001);
    sl = '0;
    sl[2] = w_li(21, 20'h12345);
    st.lv(44, sl, 5'b00100);
    drain(4);

    // load, ALU, MAU and DSU
    st.xv(40);
    st.bubble(1);
    st.xv(41);
    st.xv(42);
    drain(4);
    st.one(st.alu(3, 24, 20, 20));
    // ALU, MAU and DSU
    st.xv(41);
    st.xv(42);
    drain(4);
    st.one(st.alu(3, 25, 20, 20));
    // MAU and DSU of one XV
    st.xv(41);
    drain(4);
    st.one(st.alu(3, 26, 20, 20));
    // DSU alone
    st.xv(41, 5'b10000);
    drain(4);
    st.one(st.alu(3, 27, 20, 20));
    // load pair against the ALU on the odd register
    st.xv(43);
    st.bubble(2);
    st.xv(44);
    drain(4);
    st.one(st.alu(3, 28, 21, 21));
    drain(4);
    dump_registers(10, 14, isa_row);
    isa_row += 5;
  endtask

  // Flag selects of the line and of the XV for every unit.
  task automatic isa_flags();
    logic [4:0][31:0] sl;
    sl[0] = st.ldw(2, 30, 1, 0);
    sl[1] = st.stw(3, 0, 6, 1);
    sl[2] = st.alu(1, 20, 3, 4, 1);
    sl[3] = st.mau(0, 21, 13, 13);
    sl[4] = st.dsu(2, 22, 4, 15);
    for (int f = 0; f < 8; f++)
      st.lv(24 + f, sl, 5'h1F, f);
    drain(4);
    for (int f = 0; f < 8; f++)
      for (int o = 0; o < 8; o++)
        st.xv(24 + f, 31, o);
    for (int en = 0; en < 32; en += 5)
      for (int o = 3; o < 6; o++)
        st.xv(24, en, o);
    // masked PEs return zero flags, and an XV with no PE enabled still gives its flag word
    for (int o = 3; o < 6; o++)
      st.xv(24 + o, 31, 0, 8'hA5);
    st.xv(24, 31, 3, 8'h00);
    st.xv(27, 31, 0, 8'h00);
    drain();
  endtask

  // R2: a switch copy, then DSU operations in the next two XVs.
  // R3: MAU and ALU flag selects alternate, every flag word checked.
  task automatic isa_reviews();
    logic [4:0][31:0] sl;
    sl = '0;
    sl[4] = st.dsu(8, 20, 3, 0, (2 << 3) | 1);
    st.lv(40, sl, 5'b10000, 5);
    sl[4] = st.dsu(4, 21, 4, 0, 3);
    st.lv(41, sl, 5'b10000, 5);
    sl[4] = st.dsu(2, 22, 5, 6);
    st.lv(42, sl, 5'b10000, 5);
    sl[4] = st.dsu(5, 20, 7, 0, 2);
    st.lv(43, sl, 5'b10000, 5);
    drain(4);
    st.xv(40);
    st.xv(41);
    st.xv(42);
    drain(4);
    st.xv(40);
    st.bubble(2);
    st.xv(43);
    st.xv(41);
    drain(4);
    dump_registers(10, 11, isa_row);
    isa_row += 2;

    sl = '0;
    sl[2] = st.alu(0, 23, 3, 4, 0);
    sl[3] = st.mau(1, 24, 5, 6);
    st.lv(44, sl, 5'b01100, 4);
    st.lv(45, sl, 5'b01100, 3);
    drain(4);
    for (int i = 0; i < 12; i++)
      st.xv(44, 31, (i % 2 == 0) ? 4 : 3);
    for (int i = 0; i < 12; i++)
      st.xv(44 + i % 2);
    drain();
  endtask

  // Sums that are zero or one bit short of it, for the zero test beside the adder. The values
  // start at register src and their negations at r16, while r31 holds zero and r15 holds one.
  task automatic alu_zero_batch(int src, int n);
    for (int lane = 0; lane < 3; lane++) begin
      for (int i = 0; i < n; i++)
        st.one(st.alu(1, 16 + i, 31, src + i, lane), 3);
      drain(4);
      for (int i = 0; i < n; i++) begin
        st.one(st.alu(0, 16 + i, src + i, 16 + i, lane), 3);
        st.one(st.alu(1, 16 + i, src + i, src + i, lane), 3);
      end
      drain(4);
    end
    for (int i = 0; i < n; i++)
      st.one(w_addi(16 + i, src + i, -1), 3);
    drain(4);
    for (int i = 0; i < n; i++) begin
      st.one(st.alu(0, 16 + i, 16 + i, 15, 2), 3);
      st.one(w_addi(16 + i, 16 + i, 1), 3);
    end
    drain(4);
  endtask

  task automatic isa_alu_zero();
    st.one(w_li(31, 0));
    st.one(w_li(15, 1));
    drain(4);
    alu_zero_batch(0, 15);
    for (int base = 0; base < 32; base += 15) begin
      for (int i = 0; i < 15 && base + i < 32; i++)
        st.one(st.dsu(4, i, 15, 0, base + i));
      drain(4);
      alu_zero_batch(0, (base + 15 <= 32) ? 15 : 32 - base);
    end
  endtask

  // Products of single bits in every position, then the same accumulated and taken away again,
  // with the MAU's flags. r0 to r15 hold {2^x, 2^x}.
  task automatic isa_mau_zero();
    st.one(w_lui(16, 1));
    st.one(w_li(17, 1));
    drain(4);
    st.one(st.alu(3, 18, 16, 17));
    drain(4);
    for (int i = 0; i < 16; i++)
      st.one(st.dsu(4, i, 18, 0, i));
    drain(4);
    isa_next_rd = 16;
    isa_row = 0;
    for (int k = 0; k < 45; k++) begin
      int a, b;
      if (k < 29) begin
        a = (k < 14) ? k : 14;
        b = k - a;
      end else begin
        a = 15;
        b = k - 30;
        if (b < 0)
          b = 15;
      end
      isa_one(st.mau(3, isa_rd(), a, b), 4);
      isa_one(st.mau(4, isa_rd(), a, b), 4);
      isa_one(st.mau(0, isa_rd(), a, b), 4);
      isa_one(st.mau(2, isa_rd(), a, b), 4);
      isa_one(st.mau(1, isa_rd(), a, b), 4);
    end
    isa_result_flush();
  endtask

  // Every write port writes every register with ones and zeros, and another port then
  // overwrites it, so an idle port that still writes its last register is seen.
  localparam int PORT_LD  = 0;
  localparam int PORT_ALU = 1;
  localparam int PORT_MAU = 2;
  localparam int PORT_DSU = 3;

  function automatic logic [31:0] port_write(int port, int r, bit ones, bit last);
    case (port)
      PORT_LD:
        if (last && r % 2 == 1)
          return st.ldw(3, r, 6, ones ? 0 : 2);
        else
          return st.ldw(2, r, 6, (ones ? 0 : 2) + (r / 2) % 2);
      PORT_ALU:
        return w_li(r, ones ? -1 : 0);
      PORT_MAU:
        return st.mau(5, r, 0, 0);
      default:
        return st.dsu(4, r, (last && r > 0) ? 0 : 31, 0, 0);
    endcase
  endfunction

  task automatic isa_port_phase(int first, bit first_ones, int last, bit last_ones);
    if (first == PORT_MAU || last == PORT_MAU) begin
      if ((first == PORT_MAU) ? first_ones : last_ones) begin
        st.one(w_li(30, -1));
        st.one(w_li(31, 1));
        drain(4);
        st.one(st.mau(0, 29, 30, 31));
      end else
        st.one(st.mau(8, 0, 0, 0));
    end
    if (first == PORT_DSU || last == PORT_DSU)
      st.one(w_li(31, ((first == PORT_DSU) ? first_ones : last_ones) ? -1 : 0));
    drain(4);
    for (int r = 0; r < 32; r++) begin
      st.one(port_write(first, r, first_ones, 0));
      if (first == PORT_LD && last == PORT_ALU)
        st.bubble(1);
      st.one(port_write(last, r, last_ones, 1));
    end
    drain(4);
    dump_registers(0, 15, 176);
  endtask

  // A register read at the edge that writes it gets the old value, in every entry.
  task automatic isa_read_edges();
    logic [4:0][31:0] sl;
    int               src;
    for (int b = 0; b < 4; b++) begin
      sl = '0;
      for (int i = 0; i < 8; i++) begin
        src = 8 * b + i;
        sl[2] = w_li(src, 20'h0A5A0 + src);
        st.lv(40 + 2 * i, sl, 5'b00100, 3);
        sl[2] = st.alu(3, (src + 16) % 32, src, src);
        st.lv(41 + 2 * i, sl, 5'b00100, 3);
      end
      drain(4);
      for (int i = 0; i < 8; i += 2) begin
        st.xv(40 + 2 * i);
        st.xv(42 + 2 * i);
        st.xv(41 + 2 * i);
        st.xv(43 + 2 * i);
      end
      drain(4);
      if (b == 1)
        dump_registers(8, 15, 176);
    end
    dump_registers(0, 7, 192);
  endtask

  task automatic isa_write_ports();
    for (int p = 0; p < NPE; p++) begin
      st.dma_wr(p % 2, p, 0, 250, 64'hFFFF_FFFF_FFFF_FFFF);
      st.dma_wr(p % 2, p, 0, 251, 64'd0);
    end
    wait_dma();
    st.one(st.stw(2, 0, 6, 500));
    for (int ones = 1; ones >= 0; ones--) begin
      isa_port_phase(PORT_ALU, ones, PORT_MAU, !ones);
      isa_port_phase(PORT_MAU, ones, PORT_DSU, !ones);
      isa_port_phase(PORT_DSU, ones, PORT_LD, !ones);
      isa_port_phase(PORT_LD, ones, PORT_ALU, !ones);
    end
    isa_read_edges();
  endtask

  task automatic test_isa();
    power_up();
    load_registers(0, 1);
    isa_next_rd = 16;
    isa_row = 0;
    isa_alu();
    isa_mau();
    isa_dsu();
    isa_mem();
    isa_latency();
    isa_priority();
    isa_flags();
    isa_reviews();
    dump_registers(0, 15, 200);
    isa_alu_zero();
    isa_mau_zero();
    isa_write_ports();
    finish_test();
  endtask

  // LOAD-VLIW
  task automatic test_lv();
    logic [4:0][31:0] sl;
    power_up();
    load_registers(0, 1);

    // old contents
    sl = '0;
    sl[2] = w_li(20, 20'h00111);
    st.lv(10, sl, 5'b00100, 3);
    sl[2] = w_li(21, 20'h00222);
    st.lv(11, sl, 5'b00100, 3);
    sl[2] = w_li(22, -1);
    st.lv(16, sl, 5'b00100, 3);
    sl[2] = w_li(23, 20'h00333);
    st.lv(13, sl, 5'b00100, 3);
    st.lv(12, sl, 5'b00100, 3);
    drain(4);

    // R9: a load for PEs 0 to 3 whose slot words look like XV, SETV and LV, with bc_mask 0xFF
    st.op(w_lv(0, 10, 4, 5), 8'h0F);
    st.force_word(w_xv(0, 11, 31, 3), 8'hFF);
    st.force_word(w_setv(0, 5), 8'hFF);
    st.force_word(w_lv(0, 12, 2, 0), 8'hFF);
    st.force_word(w_li(24, 20'h00444), 8'hFF);
    st.xv(10);
    st.xv(11);
    st.xv(16);
    st.xv(10, 31, 3);
    drain();

    // bc_valid low inside a load
    st.op(w_lv(0, 12, 3, 4));
    st.force_word(w_li(25, 20'h00555));
    st.bubble(3);
    st.force_word(st.mau(3, 26, 1, 2));
    st.bubble(1);
    st.force_word(st.dsu(4, 27, 3, 0, 4));
    st.xv(12);
    st.xv(12, 31, 3);
    st.xv(12, 31, 5);
    drain();

    // counts 0, 6 and 7 are NOPs and the next words are operations
    st.op(w_lv(0, 13, 0, 3));
    st.xv(13);
    st.op(w_lv(0, 13, 6, 3));
    st.xv(13);
    st.op(w_lv(0, 13, 7, 3));
    st.xv(13);
    st.op(w_lv(0, 13, 0, 3));
    st.op(w_lv(0, 13, 1, 3));
    st.force_word(w_li(28, 20'h00777));
    st.xv(13);
    drain();

    // two words for one unit, and dropped unit fields
    st.op(w_lv(0, 14, 3, 3));
    st.force_word(w_li(29, 20'h00001));
    st.force_word(w_li(29, -2));
    st.force_word(st.dsu(4, 30, 5, 0, 1));
    st.xv(14);
    st.op(w_lv(0, 15, 5, 3));
    st.force_word({3'd0, 29'h0ABC_DEF0});
    st.force_word({3'd6, 29'h1234_5678});
    st.force_word({3'd7, 29'h1FFF_FFFF});
    st.force_word(w_li(31, 20'h00999));
    st.force_word({3'd0, 29'h0000_0001});
    st.xv(15);
    st.xv(15, 31, 3);
    st.op(w_lv(0, 17, 3, 3));
    st.force_word({3'd0, 29'h0123_4567});
    st.force_word({3'd6, 29'h0000_0000});
    st.force_word({3'd7, 29'h0000_0000});
    st.xv(17);
    st.xv(17, 31, 3);
    drain();

    // SETV then LV and XV in the next cycles, with per-PE bases
    sl = '0;
    sl[2] = w_li(20, 20'h0AAAA);
    st.lv(43, sl, 5'b00100, 3);
    drain(4);
    st.setv(1, 20);
    st.op(w_lv(1, 3, 1, 3));
    st.force_word(w_li(21, -3));
    st.xv(3, 31, 0, 8'hFF, 1);
    st.setv(1, 40, 8'h55);
    st.xv(3, 31, 0, 8'hFF, 1);
    st.setv(0, 2);
    st.xv(8);
    st.xv(9);
    st.setv(0, 0);
    st.xv(10);
    st.setv(1, 60, 8'hF0);
    st.setv(1, 59, 8'h0F);
    st.op(w_lv(1, 7, 1, 3));
    st.force_word(w_li(22, 20'h00042));
    st.xv(7, 31, 0, 8'hFF, 1);
    st.xv(2, 31, 0, 8'h0F, 0);
    st.xv(3, 31, 0, 8'hF0, 0);
    drain();

    // an LV with the PE masked counts its words and writes nothing
    st.op(w_lv(0, 11, 2, 3), 8'h00);
    st.force_word(w_li(23, 20'h0F0F0));
    st.force_word(w_xv(0, 11, 31, 3));
    st.xv(11);
    drain();

    dump_registers(10, 15, 100);

    // a line written through one base and executed through the other, with V0 = 0 and V1 = 63
    st.setv(0, 0);
    st.setv(1, 63);
    sl = '0;
    sl[2] = w_li(20, 20'h0BEEF);
    st.lv(10, sl, 5'b00100, 3, 8'hFF, 1);
    sl[2] = w_li(21, 20'h0CAFE);
    st.lv(20, sl, 5'b00100, 3, 8'hFF, 0);
    drain(4);
    st.xv(9, 31, 0, 8'hFF, 0);
    st.xv(21, 31, 0, 8'hFF, 1);
    drain();
    dump_registers(10, 10, 110);
    finish_test();
  endtask

  // MEMORY
  task automatic test_memory();
    logic [4:0][31:0] sl;
    logic [39:0]      status;
    longint           x0, t;
    power_up();

    // R1: DMA word, PE pair store, 32-bit loads of each half, DMA read-back
    st.dma_wr(0, 2, 0, 8'h10, {32'h2222_2222, 32'h1111_1111});
    wait_dma();
    st.dma_rd(1, 2, 0, 8'h10);
    st.one(w_li(2, 20'h5A5A5));
    st.one(w_lui(3, 16'hC3C3));
    st.one(st.stw(2, 0, 1, 8'h20));
    drain();
    wait_dma();
    st.one(st.stw(0, 2, 1, 0));
    drain();
    st.one(st.ldw(0, 8, 1, 1));
    st.one(st.ldw(0, 9, 1, 1));
    st.one(st.ldw(3, 10, 1, -2));
    drain();
    st.dma_rd(0, 2, 0, 8'h10);
    wait_dma();
    dump_registers(4, 5, 100);

    // load and store of one XV on one bank: the store is written, the load is not
    ring_read(status);
    print_status(status);
    if (status[11:4] !== 8'h00)
      bench_fail($sformatf("conflict bits %02h before any conflict", status[11:4]));
    st.one(st.stw(2, 0, 2, 8'h40));
    st.one(st.stw(2, 0, 3, 8'h60));
    st.one(st.stw(2, 0, 4, 512 + 8'h60));
    st.one(w_li(10, 20'h0BEEF));
    st.one(w_li(12, 20'h01234));
    st.one(w_li(13, 20'h05678));
    drain();
    sl = '0;
    sl[0] = st.ldw(2, 10, 2, 0);
    sl[1] = st.stw(1, 12, 3, 0);
    st.multi(sl, 5'b00011, 0, 8'h3C);
    sl[1] = st.stw(1, 12, 4, 0);
    st.multi(sl, 5'b00011, 0, 8'h03);
    drain();
    for (int p = 0; p < NPE; p++)
      st.dma_rd(p % 2, p, 0, 8'h30);
    wait_dma();
    dump_registers(5, 5, 102);
    tick(40);
    ring_read(status);
    print_status(status);
    if (status[11:4] !== 8'h3C)
      bench_fail($sformatf("conflict bits %02h, expected 3c", status[11:4]));
    st.ring_write(2'b10);
    wait_ring();
    tick(40);
    ring_read(status);
    if (status[11:4] !== 8'h00)
      bench_fail($sformatf("conflict bits %02h while cleared", status[11:4]));
    st.multi(sl, 5'b00011, 0, 8'h81);
    drain();
    tick(40);
    ring_read(status);
    if (status[11:4] !== 8'h00)
      bench_fail($sformatf("conflict bits %02h set while the clear bit is high", status[11:4]));
    st.ring_write(2'b00);
    wait_ring();
    tick(40);
    sl[1] = st.stw(1, 12, 3, 0);
    st.multi(sl, 5'b00011, 0, 8'h81);
    drain();
    tick(40);
    ring_read(status);
    print_status(status);
    if (status[11:4] !== 8'h81)
      bench_fail($sformatf("conflict bits %02h, expected 81", status[11:4]));

    // PE and both DMA channels on one bank, and a write waiting behind a PE that loads every cycle
    for (int r = 0; r < 64; r++)
      st.dma_wr(r % 2, 5, 1, r, {st.rnd32(), st.rnd32()});
    wait_dma();
    st.one(st.stw(2, 0, 5, 512));
    sl = '0;
    sl[0] = st.ldw(0, 11, 5, 1);
    st.lv(20, sl, 5'b00001);
    drain(4);
    x0 = cycle;
    for (int i = 0; i < 48; i++)
      st.xv(20);
    st.dma_wr(0, 5, 1, 100, 64'hAAAA_0000_AAAA_0000, x0 + 12);
    st.dma_wr(1, 5, 1, 100, 64'hBBBB_1111_BBBB_1111, x0 + 12);
    st.dma_rd(0, 5, 1, 100, x0 + 12);
    st.dma_rd(1, 5, 1, 100, x0 + 12);
    st.dma_wr(0, 3, 1, 101, 64'h0123_4567_89AB_CDEF, x0 + 14);
    t = dma_responses[0];
    while (dma_responses[0] == t)
      @(posedge clk);
    if (cycle < x0 + 48 + 9)
      bench_fail($sformatf("DMA response in cycle %0d while the PE used its bank until %0d", cycle, x0 + 48 + 9));
    drain();
    wait_dma();
    st.dma_rd(0, 5, 1, 100);
    st.dma_rd(1, 3, 1, 101);
    wait_dma();

    // one request a cycle on a free bank, and back-pressure on the responses
    tick(4);
    t = cycle;
    for (int i = 0; i < 32; i++)
      st.dma_wr(0, 6, 1, 64 + i, {st.rnd32(), st.rnd32()});
    while (st.dma_q[0].size() > 0)
      @(posedge clk);
    if (dma_accept_cycle[0] - t > 32 + 4)
      bench_fail($sformatf("32 DMA writes to a free bank took %0d cycles to accept", dma_accept_cycle[0] - t));
    wait_dma();
    rsp_ready_pct[0] = 0;
    rsp_ready_pct[1] = 30;
    for (int i = 0; i < 12; i++) begin
      st.dma_rd(0, 6, 1, 64 + i);
      st.dma_rd(1, 7, 0, i);
    end
    tick(60);
    rsp_ready_pct[0] = 100;
    rsp_ready_pct[1] = 100;
    wait_dma();
    finish_test();
  endtask

  // CLUSTER SWITCH
  task automatic test_switch();
    logic [4:0][31:0] sl;
    int               rd;
    power_up();
    load_registers(0, 0);
    rd = 16;
    for (int s = 0; s < 8; s++) begin
      st.one(st.dsu(8, rd, 1 + s, 0, s), 5);
      rd++;
    end
    st.one(st.dsu(8, rd, 2, 0, (3 << 3) | 6), 5);
    rd++;
    for (int o = 1; o < 8; o += 2) begin
      st.one(st.dsu(8, rd, 3, 0, (1 << 3) | o), 5);
      rd++;
    end
    for (int o = 1; o < 8; o += 3) begin
      st.one(st.dsu(8, rd, 4, 0, (2 << 3) | o), 5);
      rd++;
    end
    drain(4);
    dump_registers(8, 15, 100);

    // source masked: the copy leaves rd unchanged
    st.one(st.dsu(8, 20, 5, 0, 3), 5, 8'hF7);
    st.one(st.dsu(8, 21, 6, 0, (1 << 3) | 1), 5, 8'h5F);

    // source whose DSU does another operation, or has no DSU slot
    sl = '0;
    sl[4] = st.dsu(4, 22, 4, 0, 1);
    st.lv(30, sl, 5'b10000, 5, 8'h0F);
    sl[4] = st.dsu(8, 22, 7, 0, (2 << 3) | 4);
    st.lv(30, sl, 5'b10000, 5, 8'hF0);
    sl = '0;
    sl[2] = st.alu(0, 23, 1, 2);
    st.lv(31, sl, 5'b00100, 3, 8'h0F);
    sl = '0;
    sl[4] = st.dsu(8, 23, 8, 0, (2 << 3) | 4);
    st.lv(31, sl, 5'b10000, 5, 8'hF0);
    sl = '0;
    sl[4] = st.dsu(9, 0, 9, 0, 0);
    st.lv(32, sl, 5'b10000, 5, 8'h0F);
    sl[4] = st.dsu(8, 24, 10, 0, (2 << 3) | 4);
    st.lv(32, sl, 5'b10000, 5, 8'hF0);
    drain(4);
    st.xv(30);
    st.xv(31);
    st.xv(32);
    st.xv(32, 5'b01111);
    drain(4);

    // a copy every cycle
    sl = '0;
    sl[4] = st.dsu(8, 25, 11, 0, (1 << 3) | 1);
    st.lv(33, sl, 5'b10000, 5);
    sl[4] = st.dsu(8, 26, 25, 0, (1 << 3) | 7);
    st.lv(34, sl, 5'b10000, 5);
    drain(4);
    for (int i = 0; i < 8; i++)
      st.xv(33 + i % 2);
    drain();
    dump_registers(8, 15, 110);
    finish_test();
  endtask

  // CORE RESET
  task automatic test_core_reset();
    logic [4:0][31:0] sl;
    longint           e, r, x0;
    power_up();
    link_mode = 1;
    load_registers(0, 1);
    for (int p = 0; p < NPE; p++)
      for (int i = 0; i < 8; i++)
        st.dma_wr(p % 2, p, 1, i, {st.rnd32(), st.rnd32()});
    wait_dma();
    sl = '0;
    sl[2] = st.alu(0, 20, 1, 2);
    st.lv(5, sl, 5'b00100, 3);
    sl = '0;
    sl[0] = st.ldw(0, 21, 0, 1);
    sl[2] = st.alu(4, 22, 3, 4);
    st.lv(6, sl, 5'b00101, 3);
    st.one(st.stw(2, 0, 0, 64));
    drain();

    // traffic, then a core reset with DMA requests waiting behind the loads
    x0 = cycle;
    for (int i = 0; i < 80; i++)
      st.xv(6);
    for (int i = 0; i < 6; i++) begin
      st.dma_wr(0, i, 0, 200 + i, {st.rnd32(), st.rnd32()}, x0 + 10);
      st.dma_rd(1, i, 1, i, x0 + 10);
    end
    // a load-VLIW is in progress when the reset arrives
    at_cycle(x0 + 37);
    st.bc_q.delete();
    st.op(w_lv(0, 9, 3, 3));
    st.force_word(w_li(23, 20'h00321));
    at_cycle(x0 + 40);
    e = cycle;
    rst_ctl = 1'b0;
    st.bc_q.delete();
    st.dma_q[0].delete();
    st.dma_q[1].delete();
    at_cycle(e + 5);
    rst_ctl = 1'b1;
    r = e + 5;
    st.dma_rd(0, 3, 1, 5, r + 4);
    st.dma_wr(1, 4, 1, 6, 64'hFEDC_BA98_7654_3210, r + 4);
    at_cycle(r + 4);
    st.force_word(w_xv(0, 5, 31, 0));
    tick(2);
    if (dma_accept_cycle[0] != r + 4 || dma_accept_cycle[1] != r + 4)
      bench_fail($sformatf("DMA requests offered in cycle r+4=%0d accepted in %0d and %0d", r + 4,
                           dma_accept_cycle[0], dma_accept_cycle[1]));
    for (int i = 0; i < 20; i++)
      st.xv(5);
    st.dma_rd(0, 4, 1, 6);
    drain();
    wait_dma();

    // a one-cycle reset, with an operation in the first cycle after
    // Both channels stream writes into banks that the PEs leave free. The request that takes its
    // bank at the reset edge is written without a response, and those behind it are not written.
    for (int i = 0; i < 24; i++) begin
      st.dma_wr(0, 2, 1, 40 + i, {st.rnd32(), st.rnd32()});
      st.dma_wr(1, 3, 1, 40 + i, {st.rnd32(), st.rnd32()});
    end
    wait_dma();
    x0 = cycle;
    for (int i = 0; i < 30; i++)
      st.xv(5);
    for (int i = 0; i < 24; i++) begin
      st.dma_wr(0, 2, 1, 40 + i, {st.rnd32(), st.rnd32()}, x0 + 4);
      st.dma_wr(1, 3, 1, 40 + i, {st.rnd32(), st.rnd32()}, x0 + 4);
    end
    at_cycle(x0 + 15);
    e = cycle;
    rst_ctl = 1'b0;
    st.bc_q.delete();
    st.dma_q[0].delete();
    st.dma_q[1].delete();
    at_cycle(e + 1);
    rst_ctl = 1'b1;
    r = e + 1;
    at_cycle(r + 4);
    st.force_word(w_xv(0, 5, 31, 3));
    for (int i = 0; i < 10; i++)
      st.xv(5);
    drain();
    st.one(st.stw(2, 0, 0, 64));
    for (int i = 0; i < 8; i++)
      st.xv(6);
    drain();
    for (int i = 0; i < 24; i++) begin
      st.dma_rd(1, 2, 1, 40 + i);
      st.dma_rd(0, 3, 1, 40 + i);
    end
    dump_registers(10, 11, 100);

    // writes due after e + 3, from XVs at E6 to E10 when the reset reaches the tiles at e + 3, then at E4 to E7
    reset_late_writes(5, 3);
    reset_late_writes(4, 1);
    finish_test();
  endtask

  // A run of n XVs, back to back, with its last XV accepted `last` cycles before a one-cycle reset at edge e.
  // Each XV loads a register pair, writes one register from the ALU and a pair from the MAU and DSU, and
  // stores a bank word, all of their own, so that every write due after e + 3 shows if it takes place. The
  // reset lasts one cycle because a longer one clears each pipeline stage again at the next edge, and would
  // hide a stage that misses its own reset.
  task automatic reset_late_writes(int n, int last);
    logic [4:0][31:0] sl;
    longint           x0, e;
    for (int r = 0; r < 32; r++)
      st.one(w_li(r, 20'h0A000 + 20'(37 * r)));
    st.one(st.mau(8, 0, 0, 0));
    st.one(st.stw(2, 0, 7, 0));
    st.one(st.stw(2, 0, 6, 512));
    for (int p = 0; p < NPE; p++)
      for (int i = 0; i < n; i++) begin
        st.dma_wr(p % 2, p, 0, i, {st.rnd32(), st.rnd32()});
        st.dma_wr((p + 1) % 2, p, 1, 48 + i, {st.rnd32(), st.rnd32()});
      end
    wait_dma();
    for (int i = 0; i < n; i++) begin
      sl[0] = st.ldw(3, 6 * i, 7, 2 * i);
      sl[1] = st.stw(1, 30, 6, 2 * (48 + i));
      sl[2] = w_li(6 * i + 4, 20'h05000 + 20'(i));
      sl[3] = st.mau(5, 6 * i + 2, 0, 0);
      sl[4] = st.dsu(4, 6 * i + 3, 31, 0, i + 1);
      st.lv(50 + i, sl, 5'h1F);
    end
    drain();

    x0 = cycle;
    for (int i = 0; i < n; i++)
      st.xv(50 + i);
    at_cycle(x0 + n - 1 + last);
    e = cycle;
    rst_ctl = 1'b0;
    st.bc_q.delete();
    at_cycle(e + 1);
    rst_ctl = 1'b1;
    while (flag_ready !== 1'b1)
      @(posedge clk);

    dump_registers(0, 14, 128);
    for (int p = 0; p < NPE; p++)
      for (int i = 0; i < n; i++)
        st.dma_rd((p + i) % 2, p, 1, 48 + i);
    wait_dma();
  endtask

  // LINK RESET
  task automatic test_link_reset();
    logic [4:0][31:0] sl;
    longint           e, x0;
    power_up();
    link_mode = 1;
    load_registers(0, 1);
    sl = '0;
    sl[2] = st.alu(0, 20, 1, 2);
    sl[4] = st.dsu(8, 21, 3, 0, (1 << 3) | 1);
    st.lv(5, sl, 5'b10100, 3);
    drain(4);
    x0 = cycle;
    for (int i = 0; i < 120; i++)
      st.xv(5, 31, 3 + i % 3);
    for (int i = 0; i < 40; i++)
      st.dma_rd(i % 2, i % 8, 0, i % 16, x0);
    at_cycle(x0 + 30);
    e = cycle;
    link_rst_ctl = 1'b0;
    at_cycle(e + 12);
    link_rst_ctl = 1'b1;
    at_cycle(e + 60);
    link_mode = 2;
    at_cycle(e + 80);
    link_rst_ctl = 1'b0;
    at_cycle(e + 90);
    link_rst_ctl = 1'b1;
    drain();
    wait_dma();
    dump_registers(10, 10, 100);
    finish_test();
  endtask

  // RING RESET
  task automatic test_ring_reset();
    logic [4:0][31:0] sl;
    logic [39:0]      status;
    power_up();
    link_mode = 2;
    load_registers(0, 1);
    st.ring_write(2'b01);
    wait_ring();
    while (flag_ready === 1'b1)
      @(posedge clk);
    while (flag_ready !== 1'b1)
      @(posedge clk);
    tick(40);
    ring_read(status);
    print_status(status);
    if (status !== {4'b1010, 24'd0, 8'd0, 4'b0101})
      bench_fail($sformatf("status after BIST %010h", status));

    // traffic while the ring is reset, then a capture in the first ring cycle after
    sl = '0;
    sl[2] = st.alu(0, 20, 1, 2);
    sl[3] = st.mau(0, 21, 3, 4);
    st.lv(5, sl, 5'b01100, 4);
    drain(4);
    for (int i = 0; i < 600; i++)
      st.xv(5, 31, 3 + i % 2);
    for (int i = 0; i < 40; i++)
      st.dma_rd(i % 2, i % 8, i % 2, i);
    tick(100);
    st.ring_samples.delete();
    st.ring_reset(4);
    st.ring_queue_read();
    ring_collect(status);
    print_status(status);
    if (status !== {4'b1010, 24'd0, 8'd0, 4'b0100})
      bench_fail($sformatf("status in the first ring cycle after the ring reset %010h", status));
    st.ring_write(2'b10);
    ring_read(status);
    drain();
    wait_dma();
    tick(200);
    if (model.bist_runs != 1)
      bench_fail($sformatf("%0d BIST runs", model.bist_runs));
    dump_registers(10, 10, 100);
    finish_test();
  endtask

  // BIST
  task automatic test_bist();
    logic [4:0][31:0] sl;
    logic [39:0]      status;
    longint           x0, e, r;
    power_up();
    link_mode = 2;
    load_registers(0, 1);
    sl = '0;
    sl[0] = st.ldw(2, 21, 0, 3);
    sl[1] = st.stw(1, 4, 4, 0);
    sl[2] = st.alu(0, 20, 1, 2);
    st.lv(6, sl, 5'b00111, 3);
    st.one(st.stw(2, 0, 0, 0));
    st.one(st.stw(2, 0, 4, 512 + 64));
    drain();

    // first run: started in mid traffic with a load-VLIW in progress
    for (int i = 0; i < 2000; i++)
      st.xv(6);
    for (int i = 0; i < 40; i++) begin
      st.dma_wr(0, i % 8, 0, 100 + i, {st.rnd32(), st.rnd32()});
      st.dma_rd(1, i % 8, 1, i % 16);
    end
    tick(30);
    st.ring_write(2'b01);
    while (st.ring_q.size() > 1)
      @(posedge clk);
    st.bc_q.delete();
    st.op(w_lv(0, 7, 3, 3));
    st.bubble(30);
    st.force_word(w_li(22, 20'h01357));
    st.force_word(st.dsu(4, 23, 2, 0, 5));
    st.force_word(st.mau(3, 24, 1, 2));
    for (int i = 0; i < 30; i++) begin
      st.force_word(w_xv(0, 6, 31, 3));
      st.bubble(90);
    end
    while (flag_ready === 1'b1)
      @(posedge clk);
    for (int i = 0; i < 20; i++) begin
      st.dma_wr(0, i % 8, 1, 100 + i, {st.rnd32(), st.rnd32()});
      st.dma_rd(1, i % 8, 1, i);
    end
    while (flag_ready !== 1'b1)
      @(posedge clk);
    st.bc_q.delete();
    wait_dma();
    tick(40);
    ring_read(status);
    print_status(status);
    if (status !== {4'b1010, 24'd0, 8'd0, 4'b0101})
      bench_fail($sformatf("status after the first run %010h", status));

    // memories hold zeros and lines issue nothing
    for (int p = 0; p < NPE; p++) begin
      st.dma_rd(0, p, 0, 100);
      st.dma_rd(1, p, 1, 3);
    end
    st.xv(6, 31, 3);
    st.xv(7, 31, 0);
    drain();
    wait_dma();
    dump_registers(10, 12, 100);

    // second run: the one-cycle window, then a core reset in mid-run
    sl = '0;
    sl[2] = st.alu(0, 25, 1, 2);
    st.lv(5, sl, 5'b00100, 3);
    drain();
    st.ring_write(2'b00);
    st.ring_write(2'b01);
    while (st.ring_q.size() > 40)
      @(posedge clk);
    for (int i = 0; i < 600; i++)
      st.force_word(w_xv(0, 5, 31, 3));
    for (int i = 0; i < 20; i++)
      st.dma_wr(i % 2, i % 8, 0, 120 + i, {st.rnd32(), st.rnd32()});
    while (flag_ready === 1'b1)
      @(posedge clk);
    st.bc_q.delete();
    tick(1000);
    e = cycle;
    rst_ctl = 1'b0;
    st.dma_q[0].delete();
    st.dma_q[1].delete();
    at_cycle(e + 4);
    rst_ctl = 1'b1;
    r = e + 4;
    at_cycle(r + 4);
    st.force_word(w_xv(0, 5, 31, 3));
    tick(20);
    if (flag_ready !== 1'b1)
      bench_fail("BIST restarted after the core reset");
    tick(40);
    ring_read(status);
    print_status(status);
    if (status !== {4'b1010, 24'd0, 8'd0, 4'b1001})
      bench_fail($sformatf("status after the aborted run %010h", status));
    st.lv(5, sl, 5'b00100, 3);
    st.xv(5);
    drain();
    dump_registers(12, 12, 110);
    if (model.bist_runs != 1 || model.bist_aborts != 1)
      bench_fail($sformatf("%0d BIST runs and %0d aborts, expected 1 and 1", model.bist_runs, model.bist_aborts));

    // third run with test_mode high, which holds every macro disabled: read data no longer follows
    // the March writes, so every macro fails, and a core reset then clears the fail bits
    wait_dma();
    @(negedge clk);
    test_mode = 1'b1;
    model.macros_held = 1;
    st.ring_write(2'b00);
    st.ring_write(2'b01);
    while (flag_ready === 1'b1)
      @(posedge clk);
    while (flag_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    test_mode = 1'b0;
    model.macros_held = 0;
    tick(40);
    ring_read(status);
    print_status(status);
    if (status !== {4'b1010, 24'hFF_FFFF, 8'd0, 4'b0101})
      bench_fail($sformatf("status after the run with the macros disabled %010h", status));
    tick(10);
    rst_ctl = 1'b0;
    tick(2);
    rst_ctl = 1'b1;
    tick(60);
    ring_read(status);
    print_status(status);
    if (status[35:12] !== 24'd0)
      bench_fail($sformatf("fail bits %06h after a core reset", status[35:12]));
    if (model.bist_runs != 2)
      bench_fail($sformatf("%0d BIST runs, expected 2", model.bist_runs));

    // core resets from s + 1 to f + 3, then runs stopped soon after a stopped run
    wait_dma();
    bist_stop_cases();
    bist_restart_cases();
    finish_test();
  endtask

  // BIST STOPPED BY A CORE RESET
  localparam logic [39:0] STATUS_STOPPED = {4'b1010, 24'd0, 8'd0, 4'b1001};
  localparam logic [39:0] STATUS_CLEARED = {4'b1010, 24'd0, 8'd0, 4'b0001};

  // Ring rising edges `phase` ns after a clk rising edge, once the ring queue is empty.
  task automatic set_ring_phase(real phase);
    real step;
    wait_ring();
    step = phase - (ring_next_ns - period_ns / 2.0);
    step = step - period_ns * $floor(step / period_ns);
    ring_delay_ns = step;
    while (ring_delay_ns != 0.0)
      @(posedge clk);
  endtask

  // One run, started from a cleared ring with the ring's rising edges `phase` ns after a clk rising
  // edge, and a core reset at edge s + offset, or f + offset, for `length` cycles. The status is read
  // 8 ring cycles after flag_ready is high again.
  task automatic bist_stop_case(bit from_end, int offset, int length, real phase, logic [39:0] expected,
                                output bit stuck);
    logic [39:0] status;
    longint      limit;
    string       name;
    stuck = 0;
    name = $sformatf("reset at %s + %0d for %0d cycles, ring phase %0.2f ns", from_end ? "f" : "s", offset,
                     length, phase);

    set_ring_phase(phase);

    // cleared ring, then the start
    st.ring_reset(4);
    plan_rise = from_end;
    plan_offset = offset;
    plan_length = length;
    plan_first = -1;
    plan_armed = 1;
    st.ring_samples.delete();
    st.ring_queue_exchange(2'b01);
    ring_collect(status);
    if (status !== {4'b1010, 36'd0})
      bench_fail($sformatf("%s: status before the run %010h", name, status));

    // run and core reset
    limit = cycle + (from_end ? 4000 : 1000);
    while ((plan_armed || cycle <= plan_first + plan_length) && cycle < limit)
      @(posedge clk);
    if (plan_armed) begin
      plan_armed = 0;
      bench_fail($sformatf("%s: flag_ready did not %s", name, from_end ? "rise" : "fall"));
      stuck = 1;
      return;
    end
    limit = cycle + 40;
    while (flag_ready !== 1'b1 && cycle < limit)
      @(posedge clk);
    if (flag_ready !== 1'b1) begin
      bench_fail($sformatf("%s: flag_ready low after the reset", name));
      stuck = 1;
      return;
    end

    repeat (8)
      @(posedge clk_ring);
    ring_read(status);
    if (status !== expected)
      bench_fail($sformatf("%s: %s = %0d, status %010h, expected %010h", name, from_end ? "f" : "s",
                           plan_base, status, expected));
  endtask

  // Runs stopped by a core reset on an idle array, each from a cleared ring.
  task automatic bist_stop_cases();
    localparam real PHASE_STEP = 0.19;    // not a divisor of 1.25 ns, so eight steps wrap past a clk period
    int  lengths [2] = '{1, 16};
    real phase;
    bit  stuck;
    int  cases;
    int  stopped;
    int  aborts;
    quiet = 1;
    link_mode = 0;
    watchdog_cycles = cycle + 170000;
    stuck = 0;
    cases = 0;
    stopped = 0;
    aborts = model.bist_aborts;

    // reset from s + 1 to s + 10
    for (int p = 0; p < 8 && !stuck; p++) begin
      phase = 0.05 + PHASE_STEP * p;
      phase = phase - period_ns * $floor(phase / period_ns);
      foreach (lengths[i])
        for (int k = 1; k <= 10 && !stuck; k++) begin
          bist_stop_case(0, k, lengths[i], phase, STATUS_STOPPED, stuck);
          cases++;
          stopped++;
        end
    end

    // reset at f + 1 and f + 2 stops the run, from f + 3 it has ended
    for (int j = 1; j <= 3 && !stuck; j++)
      for (int p = 0; p < 2 && !stuck; p++) begin
        phase = 0.11 + 0.63 * p;
        bist_stop_case(1, j, lengths[p], phase, (j < 3) ? STATUS_STOPPED : STATUS_CLEARED, stuck);
        cases++;
        if (j < 3)
          stopped++;
      end

    $display("stopped runs: %0d cases, %0d to read as aborted", cases, stopped);
    if (!stuck && model.bist_aborts - aborts != stopped)
      bench_fail($sformatf("model counts %0d stopped runs, expected %0d", model.bist_aborts - aborts, stopped));
  endtask

  // RUN STOPPED SOON AFTER A STOPPED RUN
  // Run A is stopped by a one-cycle core reset at edge e. The update of run B's request falls d clk edges
  // earlier than the first clk edge c after it, so e = c - d, and B starts at s = c + 2, in A's drain when d
  // is small. Ring edges stay at least 30 ps from clk edges, so the request's synchronizer takes exactly
  // two edges. A second core reset at s + k stops B, and the ring, never reset meanwhile, must read B as
  // aborted 8 ring cycles after flag_ready is high again.
  task automatic bist_restart_case(int d, int k, real phase, output bit stuck);
    logic [39:0] status;
    longint      limit;
    longint      c;
    longint      s;
    real         update_ns;
    string       name;
    stuck = 0;
    name = $sformatf("B's request at e + %0d, its reset at s + %0d, ring phase %0.2f ns", d, k, phase);
    set_ring_phase(phase);

    // run A, then the request low and B's request shifted in
    st.ring_write(2'b01);
    limit = cycle + 1000;
    while (flag_ready !== 1'b0 && cycle < limit)
      @(posedge clk);
    if (flag_ready !== 1'b0) begin
      bench_fail($sformatf("%s: run A did not start", name));
      stuck = 1;
      return;
    end
    st.ring_write(2'b00);
    for (int i = 0; i < 40; i++)
      st.ring_q.push_back('{rst_n: 1'b1, shift: 1'b1, si: (i == 0), default: 1'b0});
    wait_ring();

    // B's update 8 ring cycles ahead, A's reset d edges before the first clk edge after it
    @(posedge clk);
    update_ns = ring_next_ns;
    if (update_ns <= $realtime)
      update_ns += RING_NS;
    update_ns += 8.0 * RING_NS;
    c = cycle + longint'($floor((update_ns - $realtime) / period_ns));
    s = c + 2;
    plan_first = c - d;
    plan_length = 1;
    while ($realtime < update_ns - RING_NS)
      @(posedge clk);
    st.ring_q.push_back('{rst_n: 1'b1, update: 1'b1, default: 1'b0});

    // B stopped at s + k
    at_cycle(c - d + 1);
    plan_first = s + k;
    at_cycle(s + k + 1);
    limit = cycle + 40;
    while (flag_ready !== 1'b1 && cycle < limit)
      @(posedge clk);
    if (flag_ready !== 1'b1) begin
      bench_fail($sformatf("%s: flag_ready low after the reset", name));
      stuck = 1;
      return;
    end

    // read, with the request written low for the next case
    repeat (8)
      @(posedge clk_ring);
    st.ring_samples.delete();
    st.ring_queue_exchange(2'b00);
    ring_collect(status);
    if (status !== STATUS_STOPPED)
      bench_fail($sformatf("%s: e = %0d, status %010h, expected %010h", name, c - d, status, STATUS_STOPPED));
  endtask

  task automatic bist_restart_cases();
    localparam int CASES = 96;
    real phase;
    bit  stuck;
    int  aborts;
    watchdog_cycles = cycle + CASES * 2500;
    aborts = model.bist_aborts;
    stuck = 0;
    st.ring_write(2'b00);

    // d runs through 1 to 60 and on to 36 again, k through 1 to 16, the phase through 30 ps to 1.22 ns
    for (int i = 0; i < CASES && !stuck; i++) begin
      phase = 0.001 * (30 + (397 * i) % 1190);
      bist_restart_case(1 + (7 * i) % 60, 1 + i % 16, phase, stuck);
    end
    plan_first = -1;

    $display("runs stopped after a stopped run: %0d cases", CASES);
    if (!stuck && model.bist_aborts - aborts != 2 * CASES)
      bench_fail($sformatf("model counts %0d stopped runs, expected %0d", model.bist_aborts - aborts, 2 * CASES));
  endtask

  // RANDOM MIX
  task automatic test_random();
    power_up();
    link_mode = 2;
    rsp_ready_pct[0] = 70;
    rsp_ready_pct[1] = 85;
    load_registers(0, 0);
    for (int p = 0; p < NPE; p++)
      for (int r = 0; r < 32; r++) begin
        if (r >= 16)
          st.dma_wr(r % 2, p, 0, r, {st.rnd32(), st.rnd32()});
        st.dma_wr((r + 1) % 2, p, 1, r, {st.rnd32(), st.rnd32()});
      end
    wait_dma();
    for (int a = 0; a < 8; a++)
      st.one(st.stw(2, 0, a, st.region(a)));
    st.one(st.mau(8, 0, 0, 0));
    st.random_lines(24);
    drain();

    // each step looks at the model's lines, so it waits for the words before it
    for (int i = 0; i < 1400; i++) begin
      wait_bc();
      st.random_step(i);
    end
    drain();
    wait_dma();
    st.setv(0, 0);
    st.setv(1, 0);
    rsp_ready_pct[0] = 100;
    rsp_ready_pct[1] = 100;
    dump_registers(0, 15, 240);
    for (int p = 0; p < NPE; p++)
      for (int r = 0; r < 32; r++) begin
        st.dma_rd(0, p, 0, r);
        st.dma_rd(1, p, 1, r);
      end
    wait_dma();
    finish_test();
  endtask

  // WATCHDOG
  longint watchdog_cycles;

  initial begin
    watchdog_cycles = 20000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #1;
    while (cycle < watchdog_cycles && !finished)
      @(posedge clk);
    if (!finished) begin
      $display("watchdog: %0d cycles, broadcast queue %0d, DMA queues %0d %0d, model DMA %0d %0d, ring queue %0d",
               cycle, st.bc_q.size(), st.dma_q[0].size(), st.dma_q[1].size(), model.dq[0].size(),
               model.dq[1].size(), st.ring_q.size());
      $display("BENCH FAIL");
      $finish;
    end
  end

  // MAIN
  initial begin
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    rst_ctl = 1'b0;
    link_rst_ctl = 1'b0;
    bc_valid = 1'b0;
    bc_op = '0;
    bc_mask = '0;
    dma0_req_valid = 1'b0;
    dma0_req_write = 1'b0;
    dma0_req_addr = '0;
    dma0_req_wdata = '0;
    dma0_rsp_ready = 1'b1;
    dma1_req_valid = 1'b0;
    dma1_req_write = 1'b0;
    dma1_req_addr = '0;
    dma1_req_wdata = '0;
    dma1_rsp_ready = 1'b1;
    link_in_valid = 1'b0;
    link_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    scan_ring_in = 1'b0;
    cycle = 0;
    bench_errors = 0;
    finished = 0;
    link_mode = 0;
    rsp_ready_pct[0] = 100;
    rsp_ready_pct[1] = 100;
    quiet = 0;
    for (int k = 0; k < 2; k++) begin
      dma_accept_cycle[k] = -1;
      dma_accepts[k] = 0;
      dma_responses[k] = 0;
    end
    flag_window_lo = -1;
    flag_window_hi = -1;
    flag_window_count = 0;
    plan_armed = 0;
    plan_rise = 0;
    plan_offset = 0;
    plan_length = 0;
    plan_base = -1;
    plan_first = -1;
    ready_last = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "isa";
    model = new(period_ns, RING_NS);
    st = new(model, seed);
    $display("pea_tb: test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":   test_workload();
      "idle":       test_idle();
      "partial":    test_partial();
      "isa":        test_isa();
      "lv":         test_lv();
      "memory":     test_memory();
      "switch":     test_switch();
      "core_reset": test_core_reset();
      "link_reset": test_link_reset();
      "ring_reset": test_ring_reset();
      "bist":       test_bist();
      "random":     test_random();
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
