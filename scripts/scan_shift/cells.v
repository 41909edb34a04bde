// Sequential cells of sg13g2_stdcell used by the scan shift simulation.

`timescale 1ns/1ps

// SCAN FLOPS
// Q changes 1 ps after the edge in Icarus. Clock leaves sit at different depths of the tree, and a
// zero-delay Q lets a late leaf capture its neighbour's new value, which drops bits from a chain.
// The runner defines SCAN_Q_DELAY empty for Verilator, where the delay costs ten minutes of build for
// the tile and the chains shift correctly without it.
`ifndef SCAN_Q_DELAY
`define SCAN_Q_DELAY #0.001
`endif

module sg13g2_sdfrbpq_1 (CLK, D, RESET_B, SCD, SCE, Q);
  input CLK, D, RESET_B, SCD, SCE;
  output reg Q;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= `SCAN_Q_DELAY 1'b0;
    else
      Q <= `SCAN_Q_DELAY (SCE ? SCD : D);
endmodule

module sg13g2_sdfrbpq_2 (CLK, D, RESET_B, SCD, SCE, Q);
  input CLK, D, RESET_B, SCD, SCE;
  output Q;

  sg13g2_sdfrbpq_1 u_cell (.CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE), .Q(Q));
endmodule

module sg13g2_sdfrbp_1 (CLK, D, RESET_B, SCD, SCE, Q, Q_N);
  input CLK, D, RESET_B, SCD, SCE;
  output Q, Q_N;

  sg13g2_sdfrbpq_1 u_cell (.CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE), .Q(Q));
  assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbp_2 (CLK, D, RESET_B, SCD, SCE, Q, Q_N);
  input CLK, D, RESET_B, SCD, SCE;
  output Q, Q_N;

  sg13g2_sdfrbpq_1 u_cell (.CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE), .Q(Q));
  assign Q_N = ~Q;
endmodule

// CLOCK GATE
// Read_liberty leaves the integrated clock gate out. The enable latch is open while CLK is low.
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK, GATE, SCE;
  output GCLK;
  reg enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
