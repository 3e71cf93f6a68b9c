// Flop and latch tables of the kit's cell models, as modules for the scan
// shift simulation. The kit's tables change their output at once, so in a
// zero-delay netlist a flop late on the clock tree takes its neighbour's new
// value on the same edge, and under Verilator every chain ran at about half
// its length. A nonblocking update lands behind every clock edge of the same
// instant. Timing checks are off, so the notifier input is never driven.

`timescale 1ns/10ps

module altos_dff (q, v, clk, d, xcr);
  output reg q;
  input v, clk, d, xcr;

  always @(posedge clk) q <= d;
endmodule

// Flags a clock edge from X, which a two-valued scan clock never makes
module altos_dff_err (q, clk, d);
  output q;
  input clk, d;

  assign q = 1'b0;
endmodule

module altos_latch (q, v, clk, d);
  output reg q;
  input v, clk, d;

  always @(clk or d) if (clk) q <= d;
endmodule
