package pea_model_pkg;

  localparam int NPE         = 8;
  localparam int NREG        = 32;
  localparam int DEPTH       = 16;
  localparam int BIST_CYCLES = 2560;
  localparam int DMA_WAITING     = 2;   // requests of one channel that wait for their bank
  localparam int DMA_OUTSTANDING = 4;   // accepted requests of one channel whose response is not taken
  localparam int BIST_SLACK  = 64;    // drain allowance between start and the March run
  localparam int START_MIN   = 1;     // start edge window after the first clk edge that sees the request
  localparam int START_MAX   = 5;

  // PORT BUNDLES
  typedef struct packed {
    logic             rst_n;
    logic             link_rst_n;
    logic             bc_valid;
    logic [31:0]      bc_op;
    logic [7:0]       bc_mask;
    logic [1:0]       req_valid;
    logic [1:0]       req_write;
    logic [1:0][11:0] req_addr;
    logic [1:0][63:0] req_wdata;
    logic [1:0]       rsp_ready;
    logic             link_in_valid;
    logic [287:0]     link_in_data;
  } core_in_t;

  typedef struct packed {
    logic             flag_valid;
    logic [31:0]      flag_data;
    logic             flag_ready;
    logic [1:0]       req_ready;
    logic [1:0]       rsp_valid;
    logic [1:0][63:0] rsp_rdata;
    logic             link_out_valid;
    logic [287:0]     link_out_data;
  } core_out_t;

  typedef struct packed {
    logic rst_n;
    logic shift;
    logic capture;
    logic update;
    logic si;
  } ring_in_t;

  // OPERATION CODES
  localparam logic [3:0] OP_NOP  = 4'd0;
  localparam logic [3:0] OP_LV   = 4'd1;
  localparam logic [3:0] OP_XV   = 4'd2;
  localparam logic [3:0] OP_SETV = 4'd3;

  // unit index inside a line (slot i holds unit i + 1)
  localparam int U_LU  = 0;
  localparam int U_SU  = 1;
  localparam int U_ALU = 2;
  localparam int U_MAU = 3;
  localparam int U_DSU = 4;

  // operand index of an XV record
  localparam int O_ALUA = 0;
  localparam int O_ALUB = 1;
  localparam int O_MAUA = 2;
  localparam int O_MAUB = 3;
  localparam int O_DSUA = 4;
  localparam int O_DSUB = 5;
  localparam int O_STLO = 6;
  localparam int O_STHI = 7;
  localparam int O_RS   = 8;

  typedef enum int {B_IDLE, B_PENDING, B_RUN} bist_state_t;

  // WORD BUILDERS
  function automatic logic [31:0] w_lv(bit vb, int offset, int k, int fsel);
    return {OP_LV, vb, 6'(offset), 3'(k), 3'(fsel), 15'd0};
  endfunction

  function automatic logic [31:0] w_xv(bit vb, int offset, int enables, int override);
    return {OP_XV, vb, 6'(offset), 5'(enables), 3'(override), 13'd0};
  endfunction

  function automatic logic [31:0] w_setv(bit vb, int value);
    return {OP_SETV, vb, 21'd0, 6'(value)};
  endfunction

  function automatic logic [31:0] w_slot(int unit, int code, int rd, int ra, int rb, int aux);
    return {3'(unit), 4'(code), 5'(rd), 5'(ra), 5'(rb), 10'(aux)};
  endfunction

  function automatic logic [31:0] w_mem(int unit, int code, int rd, int ar, int imm15);
    return {3'(unit), 4'(code), 5'(rd), 3'(ar), 2'd0, 15'(imm15)};
  endfunction

  function automatic logic [31:0] w_addi(int rd, int ra, int imm15);
    return {3'd3, 4'd9, 5'(rd), 5'(ra), 15'(imm15)};
  endfunction

  function automatic logic [31:0] w_li(int rd, int imm20);
    return {3'd3, 4'd10, 5'(rd), 20'(imm20)};
  endfunction

  function automatic logic [31:0] w_lui(int rd, int imm16);
    return {3'd3, 4'd11, 5'(rd), 4'd0, 16'(imm16)};
  endfunction

  function automatic logic [31:0] sext15(logic [14:0] v);
    return {{17{v[14]}}, v};
  endfunction

  // XV RECORD
  class xv_rec;
    longint      edge_t;
    bit          en      [NPE];
    bit          unk     [NPE];
    bit [4:0]    iss     [NPE];
    logic [31:0] slot    [NPE][5];
    bit [2:0]    fsel    [NPE];

    logic [31:0] opv     [NPE][9];
    bit          opk     [NPE][9];
    int          ops     [NPE][9];

    bit          alu_we  [NPE];
    bit          alu_def [NPE];
    logic [31:0] alu_val [NPE];
    bit          alu_k   [NPE];
    bit          alu_c   [NPE];
    bit          alu_v   [NPE];
    int          alu_id  [NPE];

    logic [31:0] p0      [NPE];
    logic [31:0] p1      [NPE];
    bit          mau_def [NPE];
    bit          mau_we  [NPE];
    logic [31:0] mau_val [NPE];
    bit          mau_k   [NPE];
    bit          mau_ovf [NPE];
    int          mau_id  [NPE];

    bit          dsu_def [NPE];
    bit          dsu_we  [NPE];
    logic [31:0] dsu_val [NPE];
    bit          dsu_k   [NPE];
    int          dsu_src [NPE];
    logic [31:0] dsu_fv  [NPE];
    bit          dsu_fk  [NPE];
    bit          send    [NPE];
    int          dsu_id  [NPE];

    bit          ld_mem  [NPE];
    bit          ld_pair [NPE];
    logic [31:0] ld_addr [NPE];
    bit          ld_ak   [NPE];
    bit          ld_do   [NPE];
    logic [63:0] ld_data [NPE];
    bit          ld_dk   [NPE];
    int          ld_dsrc [NPE];
    int          ld_id   [NPE];

    bit          st_mem  [NPE];
    logic [31:0] st_addr [NPE];
    bit          st_ak   [NPE];
    int          st_id   [NPE];
    int          st_asrc [NPE];

    bit          conflict   [NPE];
    bit          conflict_k [NPE];

    bit [3:0]    flags   [NPE];
    bit [3:0]    flags_k [NPE];
    int          flag_op [NPE];

    function new();
      foreach (en[p]) begin
        en[p] = 0;
        unk[p] = 0;
        iss[p] = 0;
        alu_id[p] = -1;
        mau_id[p] = -1;
        dsu_id[p] = -1;
        ld_id[p] = -1;
        st_id[p] = -1;
        flag_op[p] = -1;
      end
    endfunction
  endclass

  // DMA RECORD
  class dma_rec;
    bit          write;
    logic [11:0] addr;
    logic [63:0] wdata;
    longint      accepted;
    bit          granted;
    longint      grant_edge;
    logic [63:0] rdata;
    bit          rdata_k;
    int          rsrc;
  endclass

  // REFERENCE MODEL
  class pea_model;

    int      errors;
    int      reported;
    longint  cyc;
    realtime clk_period;
    realtime ring_period;
    bit      verbose;

    // architectural state
    logic [31:0]  rf       [NPE][NREG];
    bit           rf_k     [NPE][NREG];
    int           rf_src   [NPE][NREG];
    logic [31:0]  ar       [NPE][8];
    bit           ar_k     [NPE][8];
    int           ar_src   [NPE][8];
    logic [39:0]  acc0     [NPE];
    logic [39:0]  acc1     [NPE];
    bit           acc_k    [NPE];
    int           acc_src  [NPE];
    logic [63:0]  bank     [NPE][2][256];
    bit           bank_k   [NPE][2][256];
    int           bank_src [NPE][2][256];
    bit           bank_pend[NPE][2][256];
    logic [167:0] line     [NPE][64];
    bit           line_k   [NPE][64];
    logic [5:0]   vbase    [NPE][2];

    // broadcast and load-VLIW state
    bit           core_known;
    int           rst_cnt;
    int           prev_rst_cnt;
    bit           prev_fr;
    bit           lv_active;
    int           lv_k;
    int           lv_cnt;
    logic [7:0]   lv_mask;
    logic [2:0]   lv_fsel;
    logic [5:0]   lv_addr  [NPE];
    logic [31:0]  lv_slot  [5];
    bit [4:0]     lv_fill;
    longint       lv_done_edge [NPE][64];
    longint       accepted_words;
    longint       accepted_xv;

    xv_rec        xv [DEPTH];

    // expected outputs for the coming cycle
    bit           exp_fv;
    bit [31:0]    exp_fd;
    bit [31:0]    exp_fd_k;
    int           exp_fv_xv;

    // DMA
    dma_rec       dq [2][$];

    // link
    bit           link_known;
    bit           lk_v [8];
    logic [287:0] lk_d [8];
    longint       link_words_in;
    longint       link_words_out;

    // BIST
    bist_state_t  bist;
    longint       s_min;
    longint       s_max;
    longint       s_edge;
    longint       drain_start;      // start edge of a request that reaches the core before r + 2, else -1
    longint       f_edge;
    longint       last_access;
    int           bist_runs;
    bit           macros_held;      // test_mode high through the March run
    int           bist_aborts;

    // ring
    bit           ring_known;
    logic [39:0]  sr;
    bit [39:0]    sr_k;
    logic [1:0]   ctrl;
    bit           ab_val;
    realtime      ab_stable;
    realtime      stop_time;        // edge of the last core reset that stopped a run
    realtime      ring_reset_end;   // first ring edge after the last one that sampled ring_rst_n low
    logic [39:0]  st_val;
    realtime      st_stable [40];
    bit           req_event;
    logic         req_new;
    realtime      req_time;
    bit           clr_event;
    logic         clr_new;
    realtime      clr_time;
    bit           clr_core;
    realtime      inf_time;
    realtime      t0;

    // checked-operation accounting
    longint       op_edge [$];
    bit           op_mac  [$];
    bit           op_chk  [$];
    bit           op_deep [$];
    int           op_in0  [$];
    int           op_in1  [$];
    int           op_in2  [$];
    int           op_in3  [$];

    // flag and link counters
    longint       flag_words;
    longint       flag_nibbles_checked;
    longint       dma_words_checked;
    int           occupancy_errors;
    int           dma_peak [2];
    int           dma_peak_waiting [2];
    longint       ring_bits_checked;

    function new(realtime clk_p, realtime ring_p);
      clk_period = clk_p;
      ring_period = ring_p;
      inf_time = 1.0e15;
      errors = 0;
      reported = 0;
      cyc = 0;
      verbose = 0;
      core_known = 0;
      rst_cnt = 0;
      prev_rst_cnt = 0;
      prev_fr = 0;
      exp_fd = '0;
      exp_fd_k = '0;
      exp_fv_xv = 0;
      s_min = 0;
      s_max = 0;
      s_edge = 0;
      drain_start = -1;
      f_edge = 0;
      t0 = 0.0;
      lv_active = 0;
      link_known = 0;
      ring_known = 0;
      bist = B_IDLE;
      bist_runs = 0;
      macros_held = 0;
      bist_aborts = 0;
      last_access = 0;
      req_event = 0;
      clr_event = 0;
      clr_core = 0;
      ab_val = 0;
      ab_stable = inf_time;
      stop_time = -inf_time;
      ring_reset_end = -inf_time;
      ctrl = 2'b00;
      sr = '0;
      sr_k = '0;
      exp_fv = 0;
      flag_words = 0;
      flag_nibbles_checked = 0;
      dma_words_checked = 0;
      occupancy_errors = 0;
      dma_peak = '{0, 0};
      dma_peak_waiting = '{0, 0};
      ring_bits_checked = 0;
      accepted_words = 0;
      accepted_xv = 0;
      link_words_in = 0;
      link_words_out = 0;
      for (int p = 0; p < NPE; p++) begin
        for (int r = 0; r < NREG; r++) begin
          rf[p][r] = '0;
          rf_k[p][r] = 0;
          rf_src[p][r] = -1;
        end
        for (int a = 0; a < 8; a++) begin
          ar[p][a] = '0;
          ar_k[p][a] = 0;
          ar_src[p][a] = -1;
        end
        acc0[p] = '0;
        acc1[p] = '0;
        acc_k[p] = 0;
        acc_src[p] = -1;
        for (int b = 0; b < 2; b++)
          for (int w = 0; w < 256; w++) begin
            bank[p][b][w] = '0;
            bank_k[p][b][w] = 0;
            bank_src[p][b][w] = -1;
            bank_pend[p][b][w] = 0;
          end
        for (int l = 0; l < 64; l++) begin
          line[p][l] = '0;
          line_k[p][l] = 0;
          lv_done_edge[p][l] = -100;
        end
        vbase[p][0] = '0;
        vbase[p][1] = '0;
      end
      for (int i = 0; i < DEPTH; i++)
        xv[i] = null;
      for (int i = 0; i < 8; i++) begin
        lk_v[i] = 0;
        lk_d[i] = '0;
      end
      st_val = '0;
      st_val[39:36] = 4'b1010;
      for (int i = 0; i < 40; i++)
        st_stable[i] = inf_time;
      for (int i = 36; i < 40; i++)
        st_stable[i] = 0.0;
    endfunction

    // REPORTING
    function void fail(string msg);
      errors++;
      if (reported < 40) begin
        reported++;
        $display("MISMATCH cycle %0d: %s", cyc, msg);
      end
    endfunction

    function void note(string msg);
      if (verbose)
        $display("model %0d: %s", cyc, msg);
    endfunction

    function realtime edge_time(longint e);
      return t0 + real'(e) * clk_period;
    endfunction

    // CHECKED-OPERATION GRAPH
    function int new_op(longint e, bit mac, int i0, int i1, int i2, int i3);
      op_edge.push_back(e);
      op_mac.push_back(mac);
      op_chk.push_back(0);
      op_deep.push_back(0);
      op_in0.push_back(i0);
      op_in1.push_back(i1);
      op_in2.push_back(i2);
      op_in3.push_back(i3);
      return op_edge.size() - 1;
    endfunction

    function void mark_shallow(int id);
      if (id >= 0)
        op_chk[id] = 1;
    endfunction

    function void mark_deep(int id);
      int work[$];
      int i;
      if (id < 0)
        return;
      work.push_back(id);
      while (work.size() > 0) begin
        i = work.pop_back();
        if (op_deep[i])
          continue;
        op_deep[i] = 1;
        op_chk[i] = 1;
        if (op_in0[i] >= 0) work.push_back(op_in0[i]);
        if (op_in1[i] >= 0) work.push_back(op_in1[i]);
        if (op_in2[i] >= 0) work.push_back(op_in2[i]);
        if (op_in3[i] >= 0) work.push_back(op_in3[i]);
      end
    endfunction

    function void count_checked(longint lo, longint hi, output longint ops, output longint macs,
                                output longint issued);
      ops = 0;
      macs = 0;
      issued = 0;
      foreach (op_edge[i])
        if (op_edge[i] >= lo && op_edge[i] < hi) begin
          issued++;
          if (op_chk[i]) begin
            ops++;
            if (op_mac[i])
              macs += 2;
          end
        end
    endfunction

    function string pending_list();
      string s;
      int    n;
      s = "";
      n = 0;
      for (int p = 0; p < NPE; p++)
        for (int b = 0; b < 2; b++)
          for (int w = 0; w < 256; w++)
            if (bank_pend[p][b][w] && n < 8) begin
              s = {s, $sformatf(" PE %0d bank %0d row %0d;", p, b, w)};
              n++;
            end
      return s;
    endfunction

    function int pending_stores();
      int n = 0;
      for (int p = 0; p < NPE; p++)
        for (int b = 0; b < 2; b++)
          for (int w = 0; w < 256; w++)
            if (bank_pend[p][b][w])
              n++;
      return n;
    endfunction

    // STATE LOSS
    function void lose_pe(int p);
      for (int r = 0; r < NREG; r++)
        rf_k[p][r] = 0;
      for (int a = 0; a < 8; a++)
        ar_k[p][a] = 0;
      acc_k[p] = 0;
      for (int b = 0; b < 2; b++)
        for (int w = 0; w < 256; w++) begin
          bank_k[p][b][w] = 0;
          bank_pend[p][b][w] = 0;
        end
    endfunction

    function void lose_word(int p, logic [31:0] addr, bit addr_k);
      if (!addr_k) begin
        for (int b = 0; b < 2; b++)
          for (int w = 0; w < 256; w++) begin
            bank_k[p][b][w] = 0;
            bank_pend[p][b][w] = 0;
          end
      end else begin
        bank_k[p][addr[9]][addr[8:1]] = 0;
        bank_pend[p][addr[9]][addr[8:1]] = 0;
      end
    endfunction

    function void lose_reg(int p, int r, bit pair);
      if (pair) begin
        rf_k[p][r & 30] = 0;
        rf_k[p][r | 1] = 0;
      end else
        rf_k[p][r] = 0;
    endfunction

    // UNIT FUNCTIONS
    static function void alu_exec(logic [31:0] s, logic [31:0] a, logic [31:0] b,
                                  output logic [31:0] res, output bit def, output bit c, output bit v);
      int             code;
      int             w;
      int             n;
      longint unsigned m;
      longint unsigned xa, xb, r;
      longint         sa, sb;
      bit             cc, vv;
      code = int'(s[28:25]);
      w = (s[9:8] == 2'd0) ? 8 : (s[9:8] == 2'd1) ? 16 : 32;
      n = 32 / w;
      m = (64'd1 << w) - 1;
      res = '0;
      def = 1;
      c = 0;
      v = 0;
      case (code)
        0, 1, 5, 6, 7, 8: begin
          for (int i = 0; i < n; i++) begin
            xa = (longint'(a) >> (i * w)) & m;
            xb = (longint'(b) >> (i * w)) & m;
            sa = xa[w-1] ? longint'(xa) - longint'(m) - 1 : longint'(xa);
            sb = xb[w-1] ? longint'(xb) - longint'(m) - 1 : longint'(xb);
            cc = 0;
            vv = 0;
            case (code)
              0: begin
                r = xa + xb;
                cc = r[w];
                r = r & m;
                vv = (xa[w-1] == xb[w-1]) && (r[w-1] != xa[w-1]);
              end
              1: begin
                r = xa + ((~xb) & m) + 1;
                cc = r[w];
                r = r & m;
                vv = (xa[w-1] != xb[w-1]) && (r[w-1] != xa[w-1]);
              end
              5: r = (sa < sb) ? xa : xb;
              6: r = (sa > sb) ? xa : xb;
              7: r = (xa == xb) ? m : 0;
              default: r = (sa < sb) ? m : 0;
            endcase
            res = res | 32'(r << (i * w));
            if (i == n - 1) begin
              c = cc;
              v = vv;
            end
          end
        end
        2: res = a & b;
        3: res = a | b;
        4: res = a ^ b;
        9: begin
          logic [32:0] t;
          logic [31:0] im;
          im = sext15(s[14:0]);
          t = {1'b0, a} + {1'b0, im};
          res = t[31:0];
          c = t[32];
          v = (a[31] == im[31]) && (res[31] != a[31]);
        end
        10: res = {{12{s[19]}}, s[19:0]};
        11: res = {s[15:0], 16'd0};
        default: def = 0;
      endcase
    endfunction

    static function bit alu_uses_b(logic [31:0] s);
      int code = int'(s[28:25]);
      return code <= 8;
    endfunction

    static function bit alu_uses_a(logic [31:0] s);
      int code = int'(s[28:25]);
      return code <= 9;
    endfunction

    static function void dsu_exec(logic [31:0] s, logic [31:0] a, logic [31:0] b,
                                  output logic [31:0] res, output bit def, output bit we,
                                  output bit snd);
      int          code;
      logic [4:0]  sh;
      logic [15:0] h [4];
      code = int'(s[28:25]);
      res = '0;
      def = 1;
      we = 1;
      snd = 0;
      h[0] = a[15:0];
      h[1] = a[31:16];
      h[2] = b[15:0];
      h[3] = b[31:16];
      case (code)
        0: res = a << b[4:0];
        1: res = a >> b[4:0];
        2: res = $signed(a) >>> b[4:0];
        3: begin
          sh = b[4:0];
          res = (a << sh) | ((sh == 0) ? 32'd0 : (a >> (6'd32 - {1'b0, sh})));
        end
        4: res = a << s[4:0];
        5: res = $signed(a) >>> s[4:0];
        6: res = {h[s[3:2]], h[s[1:0]]};
        7: for (int i = 0; i < 4; i++)
             res[8*i +: 8] = a[8 * int'(s[2*i +: 2]) +: 8];
        8: snd = 1;
        9: begin
          snd = 1;
          we = 0;
        end
        default: begin
          def = 0;
          we = 0;
        end
      endcase
    endfunction

    static function bit dsu_uses_b(logic [31:0] s);
      int code = int'(s[28:25]);
      return code <= 3 || code == 6;
    endfunction

    static function int switch_source(logic [31:0] s, int pe);
      case (s[4:3])
        2'd1: return (pe + int'(s[2:0])) % 8;
        2'd2: return pe ^ int'(s[2:0]);
        default: return int'(s[2:0]);
      endcase
    endfunction

    // READ PORTS
    function void rd_reg(xv_rec x, int p, int o, int r);
      x.opv[p][o] = rf[p][r];
      x.opk[p][o] = rf_k[p][r];
      x.ops[p][o] = rf_src[p][r];
    endfunction

    // PIPELINE: OP EDGE
    function void stage_op(xv_rec x);
      logic [31:0] s;
      int          rs;
      for (int p = 0; p < NPE; p++) begin
        if (!x.en[p] || x.unk[p])
          continue;
        if (x.iss[p][U_ALU]) begin
          s = x.slot[p][U_ALU];
          rd_reg(x, p, O_ALUA, int'(s[19:15]));
          rd_reg(x, p, O_ALUB, int'(s[14:10]));
        end
        if (x.iss[p][U_MAU]) begin
          s = x.slot[p][U_MAU];
          rd_reg(x, p, O_MAUA, int'(s[19:15]));
          rd_reg(x, p, O_MAUB, int'(s[14:10]));
        end
        if (x.iss[p][U_DSU]) begin
          s = x.slot[p][U_DSU];
          rd_reg(x, p, O_DSUA, int'(s[19:15]));
          rd_reg(x, p, O_DSUB, int'(s[14:10]));
        end
        if (x.iss[p][U_SU]) begin
          s = x.slot[p][U_SU];
          rs = int'(s[24:20]);
          rd_reg(x, p, O_STLO, rs & 30);
          rd_reg(x, p, O_STHI, rs | 1);
          rd_reg(x, p, O_RS, rs);
        end
      end
    endfunction

    // PIPELINE: E1 EDGE
    function void stage_e1(xv_rec x, longint e);
      logic [31:0] s;
      logic [31:0] res;
      bit          def, c, v, we, snd;
      int          code;
      int          src;
      logic [31:0] a_lu, a_su, new_lu, new_su;
      bit          k_lu, k_su, w_lu, w_su;
      bit          nk_lu, nk_su;
      int          ar_lu, ar_su;
      int          id_lu_in, id_su_in, id_su_w;

      // ALU, DSU and MAU products
      for (int p = 0; p < NPE; p++) begin
        x.alu_we[p] = 0;
        x.dsu_we[p] = 0;
        x.send[p] = 0;
        if (!x.en[p] || x.unk[p])
          continue;
        if (x.iss[p][U_ALU]) begin
          s = x.slot[p][U_ALU];
          alu_exec(s, x.opv[p][O_ALUA], x.opv[p][O_ALUB], res, def, c, v);
          x.alu_def[p] = def;
          x.alu_we[p] = def;
          x.alu_val[p] = res;
          x.alu_c[p] = c;
          x.alu_v[p] = v;
          x.alu_k[p] = (!alu_uses_a(s) || x.opk[p][O_ALUA]) && (!alu_uses_b(s) || x.opk[p][O_ALUB]);
          if (def)
            x.alu_id[p] = new_op(x.edge_t, 0, alu_uses_a(s) ? x.ops[p][O_ALUA] : -1,
                                 alu_uses_b(s) ? x.ops[p][O_ALUB] : -1, -1, -1);
        end
        if (x.iss[p][U_DSU]) begin
          s = x.slot[p][U_DSU];
          dsu_exec(s, x.opv[p][O_DSUA], x.opv[p][O_DSUB], res, def, we, snd);
          x.dsu_def[p] = def;
          x.dsu_we[p] = we && !snd;
          x.dsu_val[p] = res;
          x.dsu_k[p] = x.opk[p][O_DSUA] && (!dsu_uses_b(s) || x.opk[p][O_DSUB]);
          x.send[p] = snd;
          x.dsu_fv[p] = snd ? x.opv[p][O_DSUA] : res;
          x.dsu_fk[p] = snd ? x.opk[p][O_DSUA] : x.dsu_k[p];
          if (def)
            x.dsu_id[p] = new_op(x.edge_t, 0, x.ops[p][O_DSUA],
                                 dsu_uses_b(s) ? x.ops[p][O_DSUB] : -1, -1, -1);
        end
        if (x.iss[p][U_MAU]) begin
          x.p0[p] = $signed(x.opv[p][O_MAUA][15:0]) * $signed(x.opv[p][O_MAUB][15:0]);
          x.p1[p] = $signed(x.opv[p][O_MAUA][31:16]) * $signed(x.opv[p][O_MAUB][31:16]);
        end
      end

      // cluster switch
      for (int p = 0; p < NPE; p++) begin
        if (!x.en[p] || x.unk[p] || !x.iss[p][U_DSU])
          continue;
        s = x.slot[p][U_DSU];
        if (s[28:25] != 4'd8)
          continue;
        src = switch_source(s, p);
        if (x.en[src] && !x.unk[src] && x.iss[src][U_DSU] && x.send[src]) begin
          x.dsu_we[p] = 1;
          x.dsu_val[p] = x.opv[src][O_DSUA];
          x.dsu_k[p] = x.opk[src][O_DSUA];
          op_in1[x.dsu_id[p]] = x.ops[src][O_DSUA];
          op_in2[x.dsu_id[p]] = x.dsu_id[src];
        end else if (x.unk[src] && x.en[src]) begin
          // the source's line is unknown, so is the copy
          x.dsu_we[p] = 0;
          lose_reg(p, int'(s[24:20]), 0);
        end
      end

      // address unit
      for (int p = 0; p < NPE; p++) begin
        x.ld_mem[p] = 0;
        x.st_mem[p] = 0;
        x.conflict[p] = 0;
        x.conflict_k[p] = 1;
        if (!x.en[p] || x.unk[p])
          continue;
        w_lu = 0;
        w_su = 0;
        ar_lu = 0;
        ar_su = 0;
        nk_lu = 0;
        nk_su = 0;
        new_lu = '0;
        new_su = '0;
        id_lu_in = -1;
        id_su_in = -1;
        id_su_w = -1;
        if (x.iss[p][U_LU]) begin
          s = x.slot[p][U_LU];
          code = int'(s[28:25]);
          ar_lu = int'(s[19:17]);
          a_lu = ar[p][ar_lu];
          k_lu = ar_k[p][ar_lu];
          id_lu_in = ar_src[p][ar_lu];
          if (code <= 3) begin
            x.ld_mem[p] = 1;
            x.ld_pair[p] = (code == 1 || code == 3);
            x.ld_addr[p] = (code >= 2) ? a_lu + sext15(s[14:0]) : a_lu;
            x.ld_ak[p] = k_lu;
            x.ld_id[p] = new_op(x.edge_t, 0, id_lu_in, -1, -1, -1);
            if (code <= 1) begin
              w_lu = 1;
              new_lu = a_lu + sext15(s[14:0]);
              nk_lu = k_lu;
              id_lu_in = new_op(-1, 0, id_lu_in, -1, -1, -1);
            end
          end
        end
        if (x.iss[p][U_SU]) begin
          s = x.slot[p][U_SU];
          code = int'(s[28:25]);
          ar_su = int'(s[19:17]);
          a_su = ar[p][ar_su];
          k_su = ar_k[p][ar_su];
          id_su_in = ar_src[p][ar_su];
          case (code)
            0, 1: begin
              x.st_mem[p] = 1;
              x.st_addr[p] = (code == 1) ? a_su + sext15(s[14:0]) : a_su;
              x.st_ak[p] = k_su;
              x.st_id[p] = new_op(x.edge_t, 0, x.ops[p][O_STLO], x.ops[p][O_STHI], id_su_in, -1);
              if (code == 0) begin
                w_su = 1;
                new_su = a_su + sext15(s[14:0]);
                nk_su = k_su;
                id_su_w = new_op(-1, 0, id_su_in, -1, -1, -1);
              end
            end
            2: begin
              w_su = 1;
              new_su = sext15(s[14:0]);
              nk_su = 1;
              x.st_id[p] = new_op(x.edge_t, 0, -1, -1, -1, -1);
              id_su_w = x.st_id[p];
            end
            3: begin
              w_su = 1;
              new_su = a_su + sext15(s[14:0]);
              nk_su = k_su;
              x.st_id[p] = new_op(x.edge_t, 0, id_su_in, -1, -1, -1);
              id_su_w = x.st_id[p];
            end
            4: begin
              w_su = 1;
              new_su = x.opv[p][O_RS];
              nk_su = x.opk[p][O_RS];
              x.st_id[p] = new_op(x.edge_t, 0, x.ops[p][O_RS], -1, -1, -1);
              id_su_w = x.st_id[p];
            end
            default: ;
          endcase
        end

        // bank conflict between the two memory slots
        if (x.ld_mem[p] && x.st_mem[p]) begin
          if (x.ld_ak[p] && x.st_ak[p])
            x.conflict[p] = (x.ld_addr[p][9] == x.st_addr[p][9]);
          else
            x.conflict_k[p] = 0;
        end
        x.ld_do[p] = x.ld_mem[p] && !x.conflict[p];

        // address register writes, store unit last
        if (w_lu) begin
          ar[p][ar_lu] = new_lu;
          ar_k[p][ar_lu] = nk_lu;
          ar_src[p][ar_lu] = id_lu_in;
        end
        if (w_su) begin
          ar[p][ar_su] = new_su;
          ar_k[p][ar_su] = nk_su;
          ar_src[p][ar_su] = id_su_w;
        end
        x.st_asrc[p] = id_su_in;
      end
    endfunction

    // PIPELINE: E2 EDGE
    function void stage_e2(xv_rec x);
      logic [31:0] s;
      int          code;
      logic [39:0] e0, e1, n0, n1;
      logic [31:0] val;
      bit          k, ovf, acc_op;
      int          sel;
      for (int p = 0; p < NPE; p++) begin
        x.mau_we[p] = 0;
        if (!x.en[p] || x.unk[p] || !x.iss[p][U_MAU])
          continue;
        s = x.slot[p][U_MAU];
        code = int'(s[28:25]);
        e0 = {{8{x.p0[p][31]}}, x.p0[p]};
        e1 = {{8{x.p1[p][31]}}, x.p1[p]};
        k = x.opk[p][O_MAUA] && x.opk[p][O_MAUB];
        ovf = 0;
        acc_op = 0;
        x.mau_def[p] = 1;
        val = '0;
        case (code)
          0: begin
            acc0[p] = e0;
            acc1[p] = e1;
            acc_k[p] = k;
            acc_op = 1;
            val = {x.p1[p][30:15], x.p0[p][30:15]};
          end
          1, 2: begin
            n0 = (code == 1) ? acc0[p] + e0 : acc0[p] - e0;
            n1 = (code == 1) ? acc1[p] + e1 : acc1[p] - e1;
            if (code == 1)
              ovf = (acc0[p][39] == e0[39]) && (n0[39] != acc0[p][39]);
            else
              ovf = (acc0[p][39] != e0[39]) && (n0[39] != acc0[p][39]);
            acc0[p] = n0;
            acc1[p] = n1;
            k = k && acc_k[p];
            acc_k[p] = k;
            acc_op = 1;
            val = {n1[30:15], n0[30:15]};
          end
          3: val = x.p0[p];
          4: val = x.p1[p];
          5: begin
            val = acc0[p][31:0];
            k = acc_k[p];
          end
          6: begin
            val = acc1[p][31:0];
            k = acc_k[p];
          end
          7: begin
            val = {8'd0, acc1[p][39:32], 8'd0, acc0[p][39:32]};
            k = acc_k[p];
          end
          8: begin
            acc0[p] = '0;
            acc1[p] = '0;
            acc_k[p] = 1;
            acc_op = 1;
            k = 1;
          end
          default: x.mau_def[p] = 0;
        endcase
        x.mau_val[p] = val;
        x.mau_k[p] = k;
        x.mau_ovf[p] = ovf;
        x.mau_we[p] = x.mau_def[p] && code != 8;
        if (x.mau_def[p]) begin
          case (code)
            0, 3, 4: x.mau_id[p] = new_op(x.edge_t, 0, x.ops[p][O_MAUA], x.ops[p][O_MAUB], -1, -1);
            1, 2:    x.mau_id[p] = new_op(x.edge_t, 1, x.ops[p][O_MAUA], x.ops[p][O_MAUB], acc_src[p], -1);
            8:       x.mau_id[p] = new_op(x.edge_t, 0, -1, -1, -1, -1);
            default: x.mau_id[p] = new_op(x.edge_t, 0, acc_src[p], -1, -1, -1);
          endcase
          if (acc_op)
            acc_src[p] = x.mau_id[p];
        end
      end

      // flags of the selected unit
      for (int p = 0; p < NPE; p++) begin
        x.flags[p] = 4'd0;
        x.flags_k[p] = 4'hF;
        x.flag_op[p] = -1;
        if (!x.en[p])
          continue;
        if (x.unk[p]) begin
          x.flags_k[p] = 4'h0;
          continue;
        end
        // an operation code that the unit does not define gives zero flags
        sel = int'(x.fsel[p]);
        if (sel == 3 && x.iss[p][U_ALU]) begin
          if (!x.alu_def[p])
            ;
          else if (!x.alu_k[p])
            x.flags_k[p] = 4'h0;
          else begin
            x.flags[p] = {x.alu_val[p][31], x.alu_val[p] == 32'd0, x.alu_c[p], x.alu_v[p]};
            x.flag_op[p] = x.alu_id[p];
          end
        end else if (sel == 4 && x.iss[p][U_MAU]) begin
          if (!x.mau_def[p])
            ;
          else if (!x.mau_k[p])
            x.flags_k[p] = 4'h0;
          else begin
            x.flags[p] = {x.mau_val[p][31], x.mau_val[p] == 32'd0, 1'b0, x.mau_ovf[p]};
            x.flag_op[p] = x.mau_id[p];
          end
        end else if (sel == 5 && x.iss[p][U_DSU]) begin
          if (!x.dsu_def[p])
            ;
          else if (!x.dsu_fk[p])
            x.flags_k[p] = 4'h0;
          else begin
            x.flags[p] = {x.dsu_fv[p][31], x.dsu_fv[p] == 32'd0, 2'b00};
            x.flag_op[p] = x.dsu_id[p];
          end
        end
      end
    endfunction

    // REGISTER FILE WRITES AT ONE EDGE
    function void write_reg(int p, int r, logic [31:0] v, bit k, int src);
      rf[p][r] = v;
      rf_k[p][r] = k;
      rf_src[p][r] = src;
    endfunction

    function void rf_writes(xv_rec xl, xv_rec xa, xv_rec xm);
      for (int p = 0; p < NPE; p++) begin
        if (xm != null && xm.en[p] && !xm.unk[p]) begin
          if (xm.dsu_we[p])
            write_reg(p, int'(xm.slot[p][U_DSU][24:20]), xm.dsu_val[p], xm.dsu_k[p], xm.dsu_id[p]);
          if (xm.mau_we[p])
            write_reg(p, int'(xm.slot[p][U_MAU][24:20]), xm.mau_val[p], xm.mau_k[p], xm.mau_id[p]);
        end
        if (xa != null && xa.en[p] && !xa.unk[p] && xa.alu_we[p])
          write_reg(p, int'(xa.slot[p][U_ALU][24:20]), xa.alu_val[p], xa.alu_k[p], xa.alu_id[p]);
        if (xl != null && xl.en[p] && !xl.unk[p] && xl.ld_do[p]) begin
          int rd;
          rd = int'(xl.slot[p][U_LU][24:20]);
          if (xl.ld_pair[p]) begin
            write_reg(p, rd & 30, xl.ld_data[p][31:0], xl.ld_dk[p], xl.ld_id[p]);
            write_reg(p, rd | 1, xl.ld_data[p][63:32], xl.ld_dk[p], xl.ld_id[p]);
          end else if (xl.ld_addr[p][0])
            write_reg(p, rd, xl.ld_data[p][63:32], xl.ld_dk[p], xl.ld_id[p]);
          else
            write_reg(p, rd, xl.ld_data[p][31:0], xl.ld_dk[p], xl.ld_id[p]);
        end else if (xl != null && xl.en[p] && !xl.unk[p] && xl.ld_mem[p] && !xl.conflict_k[p])
          lose_reg(p, int'(xl.slot[p][U_LU][24:20]), xl.ld_pair[p]);
      end
    endfunction

    // BANK ACCESS OF THE PE
    function bit pe_uses(xv_rec x, int p, int b);
      if (x == null || !x.en[p] || x.unk[p])
        return 0;
      if (x.st_mem[p] && (!x.st_ak[p] || x.st_addr[p][9] == b))
        return 1;
      if (x.ld_mem[p] && (!x.ld_ak[p] || x.ld_addr[p][9] == b))
        return 1;
      return 0;
    endfunction

    function void bank_pe(xv_rec x, longint e);
      int b, w;
      for (int p = 0; p < NPE; p++) begin
        if (!x.en[p] || x.unk[p])
          continue;
        if (x.st_mem[p]) begin
          if (!x.st_ak[p])
            lose_word(p, x.st_addr[p], 0);
          else begin
            b = x.st_addr[p][9];
            w = x.st_addr[p][8:1];
            if (bank_pend[p][b][w])
              note($sformatf("store overwrites an unread store, PE %0d bank %0d row %0d", p, b, w));
            bank[p][b][w] = {x.opv[p][O_STHI], x.opv[p][O_STLO]};
            bank_k[p][b][w] = x.opk[p][O_STHI] && x.opk[p][O_STLO];
            bank_src[p][b][w] = x.st_id[p];
            bank_pend[p][b][w] = 1;
          end
          last_access = e;
        end
        if (x.ld_mem[p]) begin
          last_access = e;
          if (x.ld_do[p]) begin
            if (!x.ld_ak[p]) begin
              x.ld_dk[p] = 0;
              x.ld_dsrc[p] = -1;
            end else begin
              b = x.ld_addr[p][9];
              w = x.ld_addr[p][8:1];
              x.ld_data[p] = bank[p][b][w];
              x.ld_dk[p] = bank_k[p][b][w];
              x.ld_dsrc[p] = bank_src[p][b][w];
              op_in1[x.ld_id[p]] = bank_src[p][b][w];
            end
          end
        end
        if (x.ld_mem[p] && x.st_mem[p]) begin
          if (!x.conflict_k[p])
            set_status(4 + p, 1'b0, inf_time);
          else if (x.conflict[p] && !clr_core)
            set_status(4 + p, 1'b1, edge_time(e + 6));
        end
      end
    endfunction

    // STATUS BITS SEEN BY THE RING
    function void set_status(int i, logic v, realtime stable);
      if (st_val[i] !== v || stable > st_stable[i] || st_stable[i] >= inf_time)
        st_stable[i] = stable;
      st_val[i] = v;
    endfunction

    // DMA AT THE FIRST RESET EDGE
    // The head request of a channel still takes its bank at this edge and is performed, without a
    // response. Whether the PE accesses a bank at this edge is open, so a head request on such a
    // bank may or may not be performed, and a write there leaves its word unknown.
    function void dma_reset_grants(longint e);
      xv_rec  xb;
      bit     maybe [NPE][2];
      bit     taken [NPE][2];
      int     p, b, w;
      dma_rec d;
      xb = at(e - 9);
      for (p = 0; p < NPE; p++)
        for (b = 0; b < 2; b++) begin
          maybe[p][b] = pe_uses(xb, p, b);
          taken[p][b] = 0;
        end
      for (int k = 0; k < 2; k++)
        foreach (dq[k][j]) begin
          d = dq[k][j];
          if (d.granted)
            continue;
          if (d.accepted < e) begin
            p = int'(d.addr[11:9]);
            b = int'(d.addr[8]);
            w = int'(d.addr[7:0]);
            if (!taken[p][b] && d.write) begin
              bank[p][b][w] = d.wdata;
              bank_k[p][b][w] = !maybe[p][b];
              bank_src[p][b][w] = -1;
              bank_pend[p][b][w] = 0;
            end
            taken[p][b] = 1;
          end
          break;
        end
    endfunction

    // CORE RESET
    // A write due at edge w, of an operation accepted before the reset's first edge e, is open when w falls
    // in e to e + 3.
    function bit reset_window(longint w, longint e);
      return w >= e && w <= e + 3;
    endfunction

    function void core_reset_edge(longint e);
      xv_rec x;
      logic [31:0] s;
      if (rst_cnt > 0 || !core_known) begin
        dma_reset_grants(e);

        // first edge of a reset: a write still to come may take place up to edge e + 3, and never later
        for (int i = 0; i < DEPTH; i++) begin
          x = xv[i];
          if (x == null)
            continue;
          for (int p = 0; p < NPE; p++) begin
            if (!x.en[p])
              continue;
            if (x.unk[p]) begin
              lose_pe(p);
              continue;
            end
            if (x.iss[p][U_ALU] && reset_window(x.edge_t + 8, e))
              lose_reg(p, int'(x.slot[p][U_ALU][24:20]), 0);
            if ((x.iss[p][U_MAU] || x.iss[p][U_DSU]) && reset_window(x.edge_t + 9, e)) begin
              if (x.iss[p][U_MAU])
                lose_reg(p, int'(x.slot[p][U_MAU][24:20]), 0);
              if (x.iss[p][U_DSU])
                lose_reg(p, int'(x.slot[p][U_DSU][24:20]), 0);
            end
            if (x.iss[p][U_MAU] && reset_window(x.edge_t + 8, e))
              acc_k[p] = 0;
            if (x.iss[p][U_LU]) begin
              s = x.slot[p][U_LU];
              if (reset_window(x.edge_t + 11, e))
                lose_reg(p, int'(s[24:20]), 1);
              if (reset_window(x.edge_t + 7, e))
                ar_k[p][int'(s[19:17])] = 0;
            end
            if (x.iss[p][U_SU]) begin
              s = x.slot[p][U_SU];
              if (reset_window(x.edge_t + 7, e))
                ar_k[p][int'(s[19:17])] = 0;
              if (s[28:25] <= 4'd1 && reset_window(x.edge_t + 9, e)) begin
                if (x.edge_t + 7 >= e)
                  lose_word(p, '0, 0);
                else
                  lose_word(p, x.st_addr[p], x.st_ak[p]);
              end
            end
          end
          xv[i] = null;
        end
        for (int p = 0; p < NPE; p++)
          for (int l = 0; l < 64; l++)
            if (reset_window(lv_done_edge[p][l] + 4, e))
              line_k[p][l] = 0;
        for (int k = 0; k < 2; k++)
          dq[k].delete();
        if (bist == B_RUN) begin
          bist_abort(e);
        end else if (bist == B_PENDING) begin
          fail("core reset while a BIST start was pending; the bench must not do this");
          bist = B_IDLE;
        end else if (bist_runs > 0 && e - f_edge <= 2) begin
          // busy is still high at f + 1 and f + 2, so the run reads as stopped
          bist_stop(e);
        end
        set_status(1, 1'b0, edge_time(e + 6));
        set_status(2, 1'b0, edge_time(e + 6));
        for (int p = 0; p < NPE; p++)
          set_status(4 + p, 1'b0, edge_time(e + 6));
        for (int i = 12; i < 36; i++)
          set_status(i, 1'b0, edge_time(e + 6));
      end
      rst_cnt = 0;
      lv_active = 0;
      exp_fv = 0;
      for (int p = 0; p < NPE; p++) begin
        vbase[p][0] = '0;
        vbase[p][1] = '0;
      end
      core_known = 1;
    endfunction

    // BIST
    function void bist_start(longint s);
      s_edge = s;
      drain_start = -1;
      bist = B_RUN;
      set_status(1, 1'b1, edge_time(s_edge + BIST_SLACK));
      set_status(2, 1'b0, inf_time);
      for (int i = 12; i < 36; i++)
        set_status(i, 1'b0, inf_time);
      ab_val = 0;
      ab_stable = edge_time(s_edge + BIST_SLACK) + 3.0 * ring_period;
      note($sformatf("BIST started at edge %0d", s_edge));
    endfunction

    function void bist_abort(longint e);
      bist = B_IDLE;
      bist_stop(e);
      for (int p = 0; p < NPE; p++) begin
        for (int b = 0; b < 2; b++)
          for (int w = 0; w < 256; w++) begin
            bank_k[p][b][w] = 0;
            bank_pend[p][b][w] = 0;
          end
        // March backgrounds are solid: an all-ones line issues nothing, like an all-zero one
        for (int l = 0; l < 64; l++) begin
          line[p][l] = '0;
          line_k[p][l] = 1;
        end
      end
      note("BIST aborted by core reset");
    endfunction

    // The stop reaches aborted within three ring cycles of edge e. A ring reset clears it, so near one
    // aborted may read either way.
    function void bist_stop(longint e);
      bist_aborts++;
      stop_time = edge_time(e);
      ab_val = 1;
      ab_stable = stop_time + 3.0 * ring_period;
      if (stop_time <= ring_reset_end + 3.0 * clk_period)
        ab_stable = inf_time;
    endfunction

    function void bist_end(longint f);
      for (int p = 0; p < NPE; p++) begin
        for (int b = 0; b < 2; b++)
          for (int w = 0; w < 256; w++) begin
            if (bank_pend[p][b][w])
              note($sformatf("BIST overwrote an unread store, PE %0d bank %0d row %0d", p, b, w));
            bank[p][b][w] = '0;
            bank_k[p][b][w] = !macros_held;
            bank_src[p][b][w] = -1;
            bank_pend[p][b][w] = 0;
          end
        for (int l = 0; l < 64; l++) begin
          line[p][l] = '0;
          line_k[p][l] = !macros_held;
        end
      end
      for (int i = 12; i < 36; i++)
        set_status(i, macros_held, edge_time(f + 3));
      set_status(1, 1'b0, edge_time(f + 3));
      set_status(2, 1'b1, edge_time(f + 3));
      bist = B_IDLE;
      bist_runs++;
    endfunction

    // OUTPUT CHECKS FOR ONE CYCLE
    function void check_outputs(core_in_t in, core_out_t out);
      bit ok_ready;
      ok_ready = core_known && rst_cnt >= 4;

      // flags
      if (core_known) begin
        if (out.flag_valid !== exp_fv)
          fail($sformatf("flag_valid exp %0b seen %0b", exp_fv, out.flag_valid));
        else if (exp_fv) begin
          flag_words++;
          for (int p = 0; p < NPE; p++) begin
            if (exp_fd_k[4*p +: 4] != 4'h0)
              flag_nibbles_checked++;
            for (int i = 0; i < 4; i++)
              if (exp_fd_k[4*p+i] && out.flag_data[4*p+i] !== exp_fd[4*p+i]) begin
                fail($sformatf("flag_data PE %0d of XV accepted at %0d exp %b seen %b (known %b)",
                               p, exp_fv_xv, exp_fd[4*p +: 4], out.flag_data[4*p +: 4], exp_fd_k[4*p +: 4]));
                break;
              end
            if (exp_fd_k[4*p +: 4] == 4'hF && out.flag_data[4*p +: 4] === exp_fd[4*p +: 4]) begin
              xv_rec x = xv[exp_fv_xv % DEPTH];
              if (x != null && x.edge_t == exp_fv_xv)
                mark_shallow(x.flag_op[p]);
            end
          end
        end
      end

      // flag_ready and BIST windows
      if (core_known) begin
        if (!ok_ready) begin
          if (out.flag_ready !== 1'b0)
            fail("flag_ready high during the reset pipeline");
          for (int k = 0; k < 2; k++)
            if (out.req_ready[k] !== 1'b0)
              fail($sformatf("dma%0d_req_ready high during the reset pipeline", k));
        end else if (rst_cnt == 4 && prev_rst_cnt == 3 && bist != B_RUN) begin
          if (out.flag_ready !== 1'b1)
            fail("flag_ready low in cycle r+4");
          for (int k = 0; k < 2; k++)
            if (out.req_ready[k] !== 1'b1)
              fail($sformatf("dma%0d_req_ready low in cycle r+4", k));
        end
        if (ok_ready) begin
          case (bist)
            B_IDLE:
              if (out.flag_ready !== 1'b1)
                fail("flag_ready low with no reset and no BIST");
            B_PENDING: begin
              if (out.flag_ready === 1'b0) begin
                if (cyc - 1 < s_min)
                  fail($sformatf("BIST start at edge %0d is earlier than the synchronizer allows (%0d)", cyc - 1, s_min));
                for (int k = 0; k < 2; k++)
                  if (out.req_ready[k] !== 1'b0)
                    fail($sformatf("dma%0d_req_ready high in cycle s+1 of BIST", k));
                bist_start(cyc - 1);
              end else if (cyc - 1 >= s_max) begin
                fail($sformatf("BIST did not start by edge %0d", s_max));
                bist = B_IDLE;
              end
            end
            B_RUN: begin
              if (out.flag_ready === 1'b1) begin
                f_edge = cyc - 1;
                if (f_edge - s_edge < BIST_CYCLES || f_edge - last_access < BIST_CYCLES - 2)
                  fail($sformatf("BIST ended at edge %0d: %0d cycles after start, %0d after the last bank access",
                                 f_edge, f_edge - s_edge, f_edge - last_access));
                if (f_edge - s_edge > BIST_CYCLES + BIST_SLACK && f_edge - last_access > BIST_CYCLES + 16)
                  fail($sformatf("BIST ended late at edge %0d (%0d cycles after start)", f_edge, f_edge - s_edge));
                for (int k = 0; k < 2; k++)
                  if (out.req_ready[k] !== 1'b1)
                    fail($sformatf("dma%0d_req_ready low in cycle f+1 of BIST", k));
                note($sformatf("BIST ended at edge %0d", f_edge));
                bist_end(f_edge);
              end else begin
                for (int k = 0; k < 2; k++)
                  if (out.req_ready[k] !== 1'b0)
                    fail($sformatf("dma%0d_req_ready high during BIST", k));
                if (cyc - 1 - s_edge > BIST_CYCLES + BIST_SLACK + 64)
                  begin
                    fail("BIST did not end");
                    bist = B_IDLE;
                  end
              end
            end
          endcase
        end
      end

      // DMA responses
      for (int k = 0; k < 2; k++) begin
        if (!core_known)
          continue;
        if (out.rsp_valid[k] === 1'b1) begin
          if (dq[k].size() == 0 || !dq[k][0].granted || dq[k][0].grant_edge + 2 > cyc)
            fail($sformatf("dma%0d_rsp_valid with no response due (queue %0d)", k, dq[k].size()));
          else if (in.rsp_ready[k]) begin
            dma_rec d;
            d = dq[k].pop_front();
            if (d.write) begin
              if (out.rsp_rdata[k] !== 64'd0)
                fail($sformatf("dma%0d write response to %03h has rdata %016h", k, d.addr, out.rsp_rdata[k]));
            end else if (d.rdata_k) begin
              dma_words_checked++;
              if (out.rsp_rdata[k] !== d.rdata)
                fail($sformatf("dma%0d read of PE %0d bank %0d row %0d accepted at %0d granted at %0d exp %016h seen %016h",
                               k, d.addr[11:9], d.addr[8], d.addr[7:0], d.accepted, d.grant_edge, d.rdata,
                               out.rsp_rdata[k]));
              else begin
                int p, b, w;
                mark_deep(d.rsrc);
                p = int'(d.addr[11:9]);
                b = int'(d.addr[8]);
                w = int'(d.addr[7:0]);
                if (bank_src[p][b][w] == d.rsrc)
                  bank_pend[p][b][w] = 0;
              end
            end
          end
        end else if (out.rsp_valid[k] !== 1'b0)
          fail($sformatf("dma%0d_rsp_valid unknown", k));
      end

      // link
      if (link_known) begin
        if (out.link_out_valid !== lk_v[7])
          fail($sformatf("link_out_valid exp %0b seen %0b", lk_v[7], out.link_out_valid));
        else if (lk_v[7]) begin
          link_words_out++;
          if (out.link_out_data !== lk_d[7])
            fail($sformatf("link_out_data exp %072h seen %072h", lk_d[7], out.link_out_data));
        end
      end
    endfunction

    // DMA GRANTS AND ACCEPTANCE
    function void dma_edge(core_in_t in, core_out_t out, longint e, xv_rec xb);
      int      p, b, w;
      int      waiting;
      bit      used [NPE][2];
      dma_rec  d;
      for (p = 0; p < NPE; p++)
        for (b = 0; b < 2; b++)
          used[p][b] = pe_uses(xb, p, b);
      for (int k = 0; k < 2; k++) begin
        for (int j = 0; j < dq[k].size(); j++) begin
          d = dq[k][j];
          if (d.granted)
            continue;
          if (d.accepted < e) begin
            p = int'(d.addr[11:9]);
            b = int'(d.addr[8]);
            w = int'(d.addr[7:0]);
            if (!used[p][b]) begin
              used[p][b] = 1;
              d.granted = 1;
              d.grant_edge = e;
              last_access = e;
              if (d.write) begin
                if (bank_pend[p][b][w])
                  note($sformatf("dma%0d write over an unread store, PE %0d bank %0d row %0d", k, p, b, w));
                bank[p][b][w] = d.wdata;
                bank_k[p][b][w] = 1;
                bank_src[p][b][w] = -1;
                bank_pend[p][b][w] = 0;
              end else begin
                d.rdata = bank[p][b][w];
                d.rdata_k = bank_k[p][b][w];
                d.rsrc = bank_src[p][b][w];
              end
            end
          end
          break;
        end
      end
      for (int k = 0; k < 2; k++)
        if (in.req_valid[k] === 1'b1 && out.req_ready[k] === 1'b1) begin
          d = new();
          d.write = in.req_write[k];
          d.addr = in.req_addr[k];
          d.wdata = in.req_wdata[k];
          d.accepted = e;
          d.granted = 0;
          d.rdata_k = 0;
          d.rsrc = -1;
          dq[k].push_back(d);
          waiting = 0;
          foreach (dq[k][j])
            if (!dq[k][j].granted)
              waiting++;
          if (dq[k].size() > dma_peak[k])
            dma_peak[k] = dq[k].size();
          if (waiting > dma_peak_waiting[k])
            dma_peak_waiting[k] = waiting;
          if (dq[k].size() > DMA_OUTSTANDING || waiting > DMA_WAITING) begin
            occupancy_errors++;
            if (occupancy_errors <= 3)
              fail($sformatf("dma%0d holds %0d requests without a taken response, %0d of them waiting for a bank; at most %0d and %0d",
                             k, dq[k].size(), waiting, DMA_OUTSTANDING, DMA_WAITING));
            else
              errors++;
          end
        end
    endfunction

    // LINK STAGE
    function void link_edge(core_in_t in);
      if (in.link_rst_n === 1'b0) begin
        for (int i = 0; i < 8; i++)
          lk_v[i] = 0;
        link_known = 1;
        return;
      end
      for (int i = 7; i > 0; i--) begin
        lk_v[i] = lk_v[i-1];
        lk_d[i] = lk_d[i-1];
      end
      lk_v[0] = in.link_in_valid;
      lk_d[0] = in.link_in_data;
      if (in.link_in_valid)
        link_words_in++;
    endfunction

    // BROADCAST ACCEPTANCE AND DECODE
    function void broadcast_edge(core_in_t in, core_out_t out, longint e);
      bit          ok;
      logic [31:0] wd;
      logic [5:0]  la;
      logic [167:0] ln;
      xv_rec       x;
      int          u;
      ok = in.rst_n && rst_cnt >= 4 && in.bc_valid === 1'b1 &&
           (lv_active || out.flag_ready === 1'b1 || prev_fr);
      prev_fr = (out.flag_ready === 1'b1);
      if (!ok)
        return;
      accepted_words++;
      wd = in.bc_op;
      if (lv_active) begin
        u = int'(wd[31:29]);
        if (u >= 1 && u <= 5) begin
          lv_slot[u-1] = wd;
          lv_fill[u-1] = 1;
        end
        lv_cnt++;
        if (lv_cnt == lv_k) begin
          lv_active = 0;
          ln = '0;
          for (int i = 0; i < 5; i++)
            if (lv_fill[i]) begin
              ln[32*i +: 32] = lv_slot[i];
              ln[160 + i] = 1'b1;
            end
          ln[167:165] = lv_fsel;
          for (int p = 0; p < NPE; p++)
            if (lv_mask[p]) begin
              line[p][lv_addr[p]] = ln;
              line_k[p][lv_addr[p]] = 1;
              lv_done_edge[p][lv_addr[p]] = e;
            end
          last_access = e + 4;
        end
        return;
      end
      case (wd[31:28])
        OP_LV: begin
          if (wd[20:18] >= 3'd1 && wd[20:18] <= 3'd5) begin
            lv_active = 1;
            lv_k = int'(wd[20:18]);
            lv_cnt = 0;
            lv_mask = in.bc_mask;
            lv_fsel = wd[17:15];
            lv_fill = '0;
            for (int i = 0; i < 5; i++)
              lv_slot[i] = '0;
            for (int p = 0; p < NPE; p++)
              lv_addr[p] = vbase[p][wd[27]] + wd[26:21];
          end
        end
        OP_XV: begin
          x = new();
          x.edge_t = e;
          accepted_xv++;
          last_access = e + 9;
          for (int p = 0; p < NPE; p++) begin
            x.en[p] = in.bc_mask[p];
            la = vbase[p][wd[27]] + wd[26:21];
            ln = line[p][la];
            for (int i = 0; i < 5; i++)
              x.slot[p][i] = ln[32*i +: 32];
            x.fsel[p] = (wd[15:13] != 3'd0) ? wd[15:13] : ln[167:165];
            x.iss[p] = '0;
            if (x.en[p] && wd[20:16] != 5'd0) begin
              if (!line_k[p][la]) begin
                x.unk[p] = 1;
                lose_pe(p);
                fail($sformatf("bench: XV reads line %0d of PE %0d, whose content the model does not know", la, p));
              end else
                for (int i = 0; i < 5; i++)
                  x.iss[p][i] = ln[160 + i] && wd[16 + i] && (ln[32*i+29 +: 3] == 3'(i + 1));
            end
          end
          xv[e % DEPTH] = x;
        end
        OP_SETV: begin
          for (int p = 0; p < NPE; p++)
            if (in.bc_mask[p])
              vbase[p][wd[27]] = wd[5:0];
        end
        default: ;
      endcase
    endfunction

    function xv_rec at(longint e);
      xv_rec x;
      if (e < 0)
        return null;
      x = xv[e % DEPTH];
      if (x != null && x.edge_t == e)
        return x;
      return null;
    endfunction

    // ONE CORE CLOCK EDGE
    // Called in the middle of cycle `cyc` with that cycle's inputs and outputs; it checks the
    // outputs, then applies edge `cyc`.
    function void step(core_in_t in, core_out_t out, realtime now_edge);
      xv_rec x;
      if (cyc == 0)
        t0 = now_edge;

      check_outputs(in, out);
      prev_rst_cnt = rst_cnt;

      link_edge(in);

      // ring events reaching the core
      if (req_event && req_time < now_edge) begin
        req_event = 0;
        set_status(0, req_new, req_time + 6.0 * clk_period);
        if (req_new === 1'b1 && in.rst_n && bist == B_IDLE) begin
          bist = B_PENDING;
          s_min = cyc + START_MIN;
          s_max = cyc + START_MAX;
          // A start before r + 4 keeps flag_ready low, so no port shows it. The bench keeps ring edges
          // apart from clk edges, so the synchronizer takes two edges and the start is at this edge + 2.
          drain_start = (rst_cnt <= 1) ? cyc + 2 : -1;
          note($sformatf("BIST request seen, start window %0d to %0d", s_min, s_max));
        end
      end
      if (clr_event && clr_time < now_edge) begin
        clr_event = 0;
        clr_core = clr_new;
        if (clr_new)
          for (int p = 0; p < NPE; p++)
            set_status(4 + p, 1'b0, clr_time + 6.0 * clk_period);
      end

      if (bist == B_PENDING && cyc == drain_start && in.rst_n === 1'b1)
        bist_start(cyc);

      if (in.rst_n !== 1'b1) begin
        // responses taken in the reset's first cycle were checked above
        core_reset_edge(cyc);
        cyc++;
        return;
      end
      if (!core_known) begin
        cyc++;
        return;
      end

      // pipeline effects at this edge
      x = at(cyc - 6);
      if (x != null)
        stage_op(x);
      x = at(cyc - 7);
      if (x != null)
        stage_e1(x, cyc);
      x = at(cyc - 8);
      if (x != null)
        stage_e2(x);
      rf_writes(at(cyc - 11), at(cyc - 8), at(cyc - 9));
      x = at(cyc - 9);
      if (x != null)
        bank_pe(x, cyc);
      dma_edge(in, out, cyc, x);

      // flag register for the next cycle
      exp_fv = 0;
      if (x != null) begin
        exp_fv = 1;
        exp_fv_xv = int'(x.edge_t);
        for (int p = 0; p < NPE; p++) begin
          exp_fd[4*p +: 4] = x.flags[p];
          exp_fd_k[4*p +: 4] = x.flags_k[p];
        end
      end

      broadcast_edge(in, out, cyc);
      if (rst_cnt < 4)
        rst_cnt++;
      cyc++;
    endfunction

    // RING STATUS AS CAPTURED AT A RING EDGE
    function void status_at(realtime t, output logic [39:0] v, output bit [39:0] k);
      v = st_val;
      for (int i = 0; i < 40; i++)
        k[i] = (st_stable[i] < inf_time) && (t >= st_stable[i] + 3.0 * ring_period);
      v[3] = ab_val;
      k[3] = (ab_stable < inf_time) && (t >= ab_stable);
      // done is not defined while a run is in progress
      if (bist != B_IDLE)
        k[2] = 0;
    endfunction

    // ONE RING CLOCK EDGE
    function void ring_step(ring_in_t in, logic so, realtime t);
      logic [39:0] v;
      bit [39:0]   k;
      logic [1:0]  nc;
      if (ring_known && sr_k[0]) begin
        ring_bits_checked++;
        if (so !== sr[0])
          fail($sformatf("ring_so at %0.1f ns exp %0b seen %0b", t, sr[0], so));
      end
      if (in.rst_n !== 1'b1) begin
        sr = '0;
        sr_k = '1;
        if (ring_known && ctrl[0] !== 1'b0) begin
          req_event = 1;
          req_new = 1'b0;
          req_time = t;
        end
        if (ring_known && ctrl[1] !== 1'b0) begin
          clr_event = 1;
          clr_new = 1'b0;
          clr_time = t;
        end
        if (!ring_known) begin
          set_status(0, 1'b0, t + 6.0 * clk_period);
        end
        ctrl = 2'b00;
        if (t < stop_time + 4.0 * ring_period) begin
          ab_val = 1;
          ab_stable = inf_time;
        end else begin
          ab_val = 0;
          ab_stable = t;
        end
        ring_reset_end = t + ring_period;
        ring_known = 1;
        return;
      end
      if (!ring_known)
        return;
      if (in.capture) begin
        status_at(t, v, k);
        sr = v;
        sr_k = k;
      end else if (in.shift) begin
        sr = {in.si, sr[39:1]};
        sr_k = {1'b1, sr_k[39:1]};
      end else if (in.update) begin
        if (sr_k[1:0] != 2'b11)
          fail("ring update with unknown control bits; the bench must shift them in first");
        nc = sr[1:0];
        if (nc[0] !== ctrl[0]) begin
          req_event = 1;
          req_new = nc[0];
          req_time = t;
        end
        if (nc[1] !== ctrl[1]) begin
          clr_event = 1;
          clr_new = nc[1];
          clr_time = t;
        end
        ctrl = nc;
      end
    endfunction

  endclass

endpackage
