`timescale 1ns / 1ps

module scan_top_tb;

  localparam int CORE_CHAINS = 8;
  localparam int CHAINS = CORE_CHAINS + 1;   // the last one is the clk_ring chain
  localparam int PATTERN_BITS = 1024;

  logic              clk = 1'b0;
  logic              clk_ring = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CORE_CHAINS-1:0] scan_out;
  logic              scan_ring_out;

  pea_top dut (
    .clk           (clk),
    .clk_ring      (clk_ring),
    .rst_n         (1'b0),
    .ring_rst_n    (1'b0),
    .link_rst_n    (1'b0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[CORE_CHAINS-1:0]),
    .scan_out      (scan_out),
    .scan_ring_in  (scan_in[CORE_CHAINS]),
    .scan_ring_out (scan_ring_out)
  );

  // Both clocks shift at 100 MHz on the same edges, and each chain stays on its own clock.
  always #5 clk = ~clk;
  always @(clk) clk_ring = clk;

  int                expected [CHAINS];
  int                measured [CHAINS];
  int                max_length;
  logic [CHAINS-1:0] parity;
  logic [CHAINS-1:0] sent [PATTERN_BITS];
  logic [CHAINS-1:0] seen;
  logic [CHAINS-1:0] flushed;
  logic [15:0]       lfsr [CHAINS];
  int                wrong [CHAINS];
  int                failures;

  // One shift: the inputs are set while the clocks are low and the outputs are read half a cycle after the edge.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] result);
    scan_in = bits;
    @(posedge clk);
    @(negedge clk);
    result = {scan_ring_out, scan_out};
  endtask

  initial begin
    failures = 0;
    max_length = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), expected[c])) begin
        $display("SCAN FAIL no expected length for chain %0d", c);
        $finish;
      end
      parity[c] = expected[c][0];
      if (expected[c] > max_length) max_length = expected[c];
    end
    max_length += 64;
    @(negedge clk);

    // FLUSH
    // Every scan flop drives the next one from QN, so a chain of odd length turns a flushed 0 into a 1.
    for (int i = 0; i < max_length; i++) shift('0, seen);
    flushed = seen;
    for (int c = 0; c < CHAINS; c++) begin
      if (seen[c] !== parity[c]) begin
        $display("chain %0d: flushed 0 reads %b, expected %b", c, seen[c], parity[c]);
        failures++;
      end
    end

    // LENGTH
    // A single 1 is shifted in. The length is the number of edges until the output leaves its flushed value, and
    // 0 for an output that never does.
    for (int c = 0; c < CHAINS; c++) measured[c] = 0;
    for (int i = 0; i < max_length; i++) begin
      shift(i == 0 ? '1 : '0, seen);
      for (int c = 0; c < CHAINS; c++) begin
        if (measured[c] == 0 && seen[c] !== flushed[c]) measured[c] = i + 1;
      end
    end

    // PATTERN
    // A pseudo-random pattern of its own for each chain, then zeros. Each output bit is compared with the input
    // of the expected length before, inverted for a chain of odd length.
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 16'hace1 + 16'(c * 977);
      wrong[c] = 0;
    end
    for (int i = 0; i < PATTERN_BITS + max_length; i++) begin
      logic [CHAINS-1:0] bits;
      for (int c = 0; c < CHAINS; c++) begin
        bits[c] = i < PATTERN_BITS ? lfsr[c][0] : 1'b0;
        lfsr[c] = {lfsr[c][0] ^ lfsr[c][2] ^ lfsr[c][3] ^ lfsr[c][5], lfsr[c][15:1]};
      end
      if (i < PATTERN_BITS) sent[i] = bits;
      shift(bits, seen);
      for (int c = 0; c < CHAINS; c++) begin
        int source;
        source = i - expected[c] + 1;
        if (source >= 0 && source < PATTERN_BITS && seen[c] !== (sent[source][c] ^ parity[c])) begin
          if (wrong[c] < 5) $display("chain %0d: bit %0d of the pattern reads %b", c, source, seen[c]);
          wrong[c]++;
        end
      end
    end

    // RESULT
    $display("chain  clock     length  expected  pattern arrives  wrong bits of %0d  result", PATTERN_BITS);
    for (int c = 0; c < CHAINS; c++) begin
      logic ok;
      ok = measured[c] == expected[c] && wrong[c] == 0;
      $display("%5d  %s  %6d  %8d  %s         %6d            %s", c, c < CORE_CHAINS ? "clk     " : "clk_ring",
               measured[c], expected[c], parity[c] ? "inverted" : "as sent ", wrong[c], ok ? "ok" : "FAIL");
      if (!ok) failures++;
    end
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d failures", failures);
    $finish;
  end

endmodule
