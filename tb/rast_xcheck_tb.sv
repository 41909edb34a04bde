// Four-state reset check of the top: every control output is known once both resets have acted.
`timescale 1ns/1ps
module rast_xcheck_tb;
  localparam int SCAN_CHAINS = 13;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [14:0] smp_x = '0;
  logic [13:0] smp_y = '0;
  logic [7:0] smp_intensity = '0;
  logic smp_blank = 1'b0;
  logic rd_valid = 1'b0;
  logic [11:0] rd_addr = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  logic smp_ready;
  logic rd_ready;
  logic rd_rsp_valid;
  logic [63:0] rd_rsp_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  rast_top dut (.*);

  always #4.35 clk = ~clk;
  always #10.0 reg_clk = ~reg_clk;

  // CONTROL OUTPUTS
  int unknown_cycles = 0;
  int checked_cycles = 0;
  bit checking = 1'b0;
  bit skip_reset = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if (^{smp_ready, rd_ready, rd_rsp_valid, reg_ack} === 1'bx) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("unknown control output at %0t ns: smp_ready %b rd_ready %b rd_rsp_valid %b reg_ack %b",
                   $time, smp_ready, rd_ready, rd_rsp_valid, reg_ack);
      end
    end
  end

  // STIMULUS
  initial begin
    // A run with +skip_reset never asserts either reset, so it must fail.
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end else begin
      repeat (16) @(posedge clk);
      @(posedge reg_clk);
      repeat (4) @(posedge reg_clk);
    end
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    checking = 1'b1;

    // a register write, samples and a read request after the image clear
    repeat (600) @(posedge clk);
    @(posedge reg_clk);
    reg_we <= 1'b1;
    reg_addr <= 6'h01;
    reg_wdata <= 32'd2;
    reg_req <= 1'b1;
    for (int i = 0; i < 64; i++) begin
      @(posedge clk);
      smp_valid <= 1'b1;
      smp_x <= 15'(i * 40);
      smp_y <= 14'(i * 20);
      smp_intensity <= 8'd200;
    end
    smp_valid <= 1'b0;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    reg_req <= 1'b0;
    rd_valid <= 1'b1;
    rd_addr <= 12'h008;
    repeat (4) @(posedge clk);
    rd_valid <= 1'b0;
    repeat (400) @(posedge clk);

    $display("checked %0d cycles, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (unknown_cycles == 0 && checked_cycles > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end
endmodule
