`timescale 1ns/1ps

module power_bench;

  pea_tb bench ();

  // ACTIVITY
  // The whole run is dumped. flow/power/vcd_window.py cuts it to the window that the run prints.
  string vcd_path;

  initial
    if ($value$plusargs("vcd=%s", vcd_path)) begin
      $dumpfile(vcd_path);
      $dumpvars(0, bench.dut);
    end

endmodule

// MACRO ENABLE DUTY
module macro_duty #(
  parameter string CELL = ""
) (
  input logic clk,
  input logic ce
);

  real    from_ns;
  real    to_ns;
  longint cycles;
  longint enabled;

  initial begin
    from_ns = 0.0;
    to_ns = 1.0e9;
    cycles = 0;
    enabled = 0;
    void'($value$plusargs("power_from_ns=%f", from_ns));
    void'($value$plusargs("power_to_ns=%f", to_ns));
  end

  always @(posedge clk)
    if ($realtime > from_ns && $realtime <= to_ns) begin
      cycles <= cycles + 1;
      if (ce)
        enabled <= enabled + 1;
    end

  final
    $display("MACRO_DUTY %s %m %0d %0d", CELL, enabled, cycles);

endmodule

bind fakeram_256x64 macro_duty #(.CELL("fakeram_256x64")) u_duty (.clk(clk), .ce(ce_in));
bind fakeram7_64x256 macro_duty #(.CELL("fakeram7_64x256")) u_duty (.clk(clk), .ce(ce_in));
