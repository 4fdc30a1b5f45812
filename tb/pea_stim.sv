package pea_stim_pkg;

  import pea_model_pkg::*;

  // QUEUE ENTRIES
  localparam int BC_OP     = 0;   // offered once flag_ready is high
  localparam int BC_FORCE  = 1;   // offered in its cycle whatever flag_ready does
  localparam int BC_BUBBLE = 2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [31:0] word;
    logic [7:0]  mask;
  } bc_item_t;

  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [63:0] wdata;
    longint      not_before;
  } dma_item_t;

  typedef struct packed {
    logic rst_n;
    logic shift;
    logic capture;
    logic update;
    logic si;
    logic sample;
  } ring_item_t;

  // STIMULUS
  // Builds the word, DMA and ring sequences that the bench's cycle agents play out.
  class pea_stim;

    bc_item_t        bc_q[$];
    dma_item_t       dma_q [2][$];
    ring_item_t      ring_q[$];
    logic            ring_samples[$];
    longint unsigned rng;
    int              scratch_next;
    pea_model        model;

    function new(pea_model m, int seed);
      model = m;
      rng = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
      void'(rnd64());
      scratch_next = 0;
    endfunction

    // RANDOM NUMBERS
    function longint unsigned rnd64();
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 7);
      rng = rng ^ (rng << 17);
      return rng;
    endfunction

    function int rnd(int n);
      return int'(rnd64() % longint'(n));
    endfunction

    function logic [31:0] rnd32();
      return 32'(rnd64() >> 16);
    endfunction

    // BROADCAST
    function void op(logic [31:0] word, logic [7:0] mask = 8'hFF);
      bc_q.push_back('{kind: 2'(BC_OP), word: word, mask: mask});
    endfunction

    function void force_word(logic [31:0] word, logic [7:0] mask = 8'hFF);
      bc_q.push_back('{kind: 2'(BC_FORCE), word: word, mask: mask});
    endfunction

    function void bubble(int n = 1);
      for (int i = 0; i < n; i++)
        bc_q.push_back('{kind: 2'(BC_BUBBLE), word: 32'd0, mask: 8'd0});
    endfunction

    // Load-VLIW of the used slots into line `offset` of base `vb`; slot words carry `slot_mask`.
    function void lv(int offset, logic [4:0][31:0] slots, logic [4:0] used, int fsel = 0,
                     logic [7:0] mask = 8'hFF, bit vb = 0, logic [7:0] slot_mask = 8'hFF);
      op(w_lv(vb, offset, $countones(used), fsel), mask);
      for (int i = 0; i < 5; i++)
        if (used[i])
          force_word(slots[i], slot_mask);
    endfunction

    function void xv(int offset, int enables = 31, int override = 0, logic [7:0] mask = 8'hFF, bit vb = 0);
      op(w_xv(vb, offset, enables, override), mask);
    endfunction

    function void setv(bit vb, int value, logic [7:0] mask = 8'hFF);
      op(w_setv(vb, value), mask);
    endfunction

    function int scratch();
      scratch_next = (scratch_next + 1) % 8;
      return 56 + scratch_next;
    endfunction

    // One slot word run on its own: loaded into a scratch line and executed in the next cycle.
    function void one(logic [31:0] s, int override = 0, logic [7:0] mask = 8'hFF);
      int               l;
      int               u;
      logic [4:0][31:0] sl;
      l = scratch();
      u = int'(s[31:29]);
      sl = '0;
      sl[u-1] = s;
      lv(l, sl, 5'(1 << (u - 1)), 0, mask);
      xv(l, 1 << (u - 1), override, mask);
    endfunction

    // Several slots in one XV.
    function void multi(logic [4:0][31:0] sl, logic [4:0] used, int override = 0, logic [7:0] mask = 8'hFF);
      int l;
      l = scratch();
      lv(l, sl, used, 0, mask);
      xv(l, 31, override, mask);
    endfunction

    // SLOT WORDS
    static function logic [31:0] alu(int code, int rd, int ra, int rb, int lane = 2);
      return w_slot(3, code, rd, ra, rb, lane << 8);
    endfunction

    static function logic [31:0] mau(int code, int rd, int ra, int rb);
      return w_slot(4, code, rd, ra, rb, 0);
    endfunction

    static function logic [31:0] dsu(int code, int rd, int ra, int rb, int aux = 0);
      return w_slot(5, code, rd, ra, rb, aux);
    endfunction

    static function logic [31:0] ldw(int code, int rd, int ar, int imm);
      return w_mem(1, code, rd, ar, imm);
    endfunction

    static function logic [31:0] stw(int code, int rs, int ar, int imm);
      return w_mem(2, code, rs, ar, imm);
    endfunction

    // DMA
    function void dma_wr(int k, int pe, int bank, int row, logic [63:0] data, longint not_before = 0);
      dma_q[k].push_back('{write: 1'b1, addr: {3'(pe), 1'(bank), 8'(row)}, wdata: data, not_before: not_before});
    endfunction

    function void dma_rd(int k, int pe, int bank, int row, longint not_before = 0);
      dma_q[k].push_back('{write: 1'b0, addr: {3'(pe), 1'(bank), 8'(row)}, wdata: 64'd0, not_before: not_before});
    endfunction

    // RING
    function void ring_reset(int n = 3);
      for (int i = 0; i < n; i++)
        ring_q.push_back('{rst_n: 1'b0, default: 1'b0});
    endfunction

    function void ring_write(logic [1:0] ctrl);
      for (int i = 0; i < 40; i++)
        ring_q.push_back('{rst_n: 1'b1, shift: 1'b1, si: (i < 2) ? ctrl[i] : 1'b0, default: 1'b0});
      ring_q.push_back('{rst_n: 1'b1, update: 1'b1, default: 1'b0});
    endfunction

    function void ring_queue_read();
      ring_q.push_back('{rst_n: 1'b1, capture: 1'b1, default: 1'b0});
      for (int i = 0; i < 40; i++)
        ring_q.push_back('{rst_n: 1'b1, shift: 1'b1, sample: 1'b1, default: 1'b0});
    endfunction

    // A read that shifts in new control bits and updates them.
    function void ring_queue_exchange(logic [1:0] ctrl);
      ring_q.push_back('{rst_n: 1'b1, capture: 1'b1, default: 1'b0});
      for (int i = 0; i < 40; i++)
        ring_q.push_back('{rst_n: 1'b1, shift: 1'b1, sample: 1'b1, si: (i < 2) ? ctrl[i] : 1'b0, default: 1'b0});
      ring_q.push_back('{rst_n: 1'b1, update: 1'b1, default: 1'b0});
    endfunction

    // OPERAND VALUES
    function logic [31:0] edge_value(int i);
      case (i % 24)
        0:  return 32'h0000_0000;
        1:  return 32'h0000_0001;
        2:  return 32'hFFFF_FFFF;
        3:  return 32'h7FFF_FFFF;
        4:  return 32'h8000_0000;
        5:  return 32'h7F7F_7F7F;
        6:  return 32'h8080_8080;
        7:  return 32'h7FFF_8000;
        8:  return 32'h8000_7FFF;
        9:  return 32'h00FF_00FF;
        10: return 32'hFF00_FF00;
        11: return 32'h0001_0001;
        12: return 32'hFFFF_0001;
        13: return 32'h8000_8000;
        14: return 32'h7FFF_7FFF;
        15: return 32'h0000_001F;
        16: return 32'h0000_0020;
        17: return 32'h0101_0101;
        18: return 32'hFEFE_FEFE;
        19: return 32'h0000_8000;
        20: return 32'h0001_0000;
        21: return 32'hFFFF_8000;
        default: return rnd32();
      endcase
    endfunction

    // Rows `row` to `row + 15` of bank 0 in every PE, for loading into r0 to r31.
    function void load_words(int row, bit edges);
      logic [31:0] lo, hi;
      for (int p = 0; p < NPE; p++)
        for (int i = 0; i < 16; i++) begin
          lo = edges ? edge_value(2 * i + 3 * p) : rnd32();
          hi = edges ? edge_value(2 * i + 1 + 5 * p) : rnd32();
          dma_wr((p + i) % 2, p, 0, row + i, {hi, lo});
        end
    endfunction

    function void load_ops(int row);
      one(stw(2, 0, 0, 2 * row));
      for (int i = 0; i < 16; i++)
        one(ldw(1, 2 * i, 0, 2));
    endfunction

    // Stores register pairs `first` to `last` to bank 1 from row `row` on.
    function void dump_ops(int first, int last, int row, logic [7:0] mask);
      one(stw(2, 0, 7, 512 + 2 * row), 0, mask);
      for (int i = first; i <= last; i++)
        one(stw(0, 2 * i, 7, 2), 0, mask);
    endfunction

    function void dump_reads(int count, int row, logic [7:0] pes);
      for (int p = 0; p < NPE; p++)
        if (pes[p])
          for (int i = 0; i < count; i++)
            dma_rd((p + i) % 2, p, 1, row + i);
    endfunction

    // RANDOM MIX
    // Address registers a0 to a3 stay in bank 0 and a4 to a7 in bank 1.
    function int region(int a);
      return (a < 4) ? 16 + rnd(32) : 528 + rnd(32);
    endfunction

    function logic [31:0] random_slot(int unit);
      int code, rd, ra, rb, ar, imm;
      rd = rnd(32);
      ra = rnd(32);
      rb = rnd(32);
      ar = rnd(8);
      case (unit)
        1: begin
          code = (rnd(10) == 0) ? 4 + rnd(12) : rnd(4);
          imm = (code <= 1) ? rnd(5) - 2 : rnd(17) - 8;
          return ldw(code, rd, ar, imm);
        end
        2: begin
          code = rnd(20);
          if (code < 6)
            return stw(0, rd, ar, rnd(5) - 2);
          if (code < 11)
            return stw(1, rd, ar, rnd(17) - 8);
          if (code < 14)
            return stw(2, 0, ar, region(ar));
          if (code < 18)
            return stw(3, 0, ar, rnd(5) - 2);
          return stw(5 + rnd(11), rd, ar, rnd(100));
        end
        3: begin
          code = rnd(16);
          if (code == 9)
            return w_addi(rd, ra, rnd(32768));
          if (code == 10)
            return w_li(rd, rnd(1 << 20));
          if (code == 11)
            return w_lui(rd, rnd(1 << 16));
          return alu(code, rd, ra, rb, rnd(4));
        end
        4: return mau((rnd(4) == 0) ? rnd(16) : 1 + rnd(2), rd, ra, rb);
        default: return dsu(rnd(16), rd, ra, rb, rnd(1024));
      endcase
    endfunction

    function void random_lines(int count);
      logic [4:0][31:0] sl;
      for (int l = 0; l < count; l++) begin
        for (int u = 0; u < 5; u++)
          sl[u] = random_slot(u + 1);
        lv(l, sl, 5'(rnd(32)) | 5'b00100, rnd(8));
      end
    endfunction

    // One step of the random mix.
    function void random_step(int i);
      int k, offset, mask, enables, kind;
      bit vb;
      kind = rnd(100);
      if (i % 40 == 39) begin
        k = rnd(8);
        one(stw(2, 0, k, region(k)));
      end else if (kind < 68) begin
        offset = rnd(16);
        vb = 1'(rnd(2));
        mask = (rnd(4) == 0) ? rnd(256) : 255;
        enables = (rnd(3) == 0) ? rnd(32) : 31;
        xv(offset, enables, (rnd(3) == 0) ? rnd(8) : 0, 8'(mask), vb);
      end else if (kind < 80) begin
        k = (rnd(10) == 0) ? 6 + rnd(2) : 1 + rnd(5);
        offset = rnd(16);
        vb = 1'(rnd(2));
        mask = (rnd(3) == 0) ? rnd(256) : 255;
        op(w_lv(vb, offset, k, rnd(8)), 8'(mask));
        if (k <= 5)
          for (int j = 0; j < k; j++) begin
            if (rnd(20) == 0)
              force_word({3'd0, 29'(rnd32())}, 8'(rnd(256)));
            else
              force_word(random_slot(1 + rnd(5)), 8'(rnd(256)));
            if (rnd(8) == 0)
              bubble(1 + rnd(3));
          end
      end else if (kind < 85) begin
        setv(1'(rnd(2)), 8 * rnd(2), 8'((rnd(2) == 0) ? 255 : rnd(256)));
      end else if (kind < 90) begin
        op({4'(4 + rnd(12)), 28'(rnd32())}, 8'(rnd(256)));
        op(32'd0, 8'hFF);
      end else
        bubble(1 + rnd(3));
      if (rnd(4) == 0) begin
        if (rnd(2) == 0)
          dma_wr(0, rnd(8), rnd(2), 100 + rnd(28), {rnd32(), rnd32()});
        else
          dma_rd(0, rnd(8), rnd(2), 100 + rnd(28));
      end
      if (rnd(4) == 0) begin
        if (rnd(2) == 0)
          dma_wr(1, rnd(8), rnd(2), 200 + rnd(28), {rnd32(), rnd32()});
        else
          dma_rd(1, rnd(8), rnd(2), 200 + rnd(28));
      end
    endfunction

  endclass

endpackage
