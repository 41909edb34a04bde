// One parity bank of the tile accumulator: sixteen saturating 16-bit pixel words.
module rast_tile_bank
  import rast_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [15:0]                 write_select,   // one-hot word, or none
  input  logic [7:0]                  weight,
  input  logic                        fresh,          // finished tile still held, read every word as 0
  input  logic                        clear,          // tile copied out
  output logic [15:0][ACC_W-1:0]      words,
  output logic [15:0]                 touched
);

  logic [ACC_W-1:0] base;
  logic             base_valid;
  logic [8:0]       low_sum;
  logic [7:0]       high;
  logic [7:0]       high_next;
  logic [ACC_W-1:0] update;

  // READ
  always_comb begin
    base = '0;
    for (int i = 0; i < 16; i++) begin
      base = base | (words[i] & {ACC_W{write_select[i]}});
    end
  end

  // An untouched word still holds an earlier tile's value. It is replaced by the weight at the
  // end of the loop, so the touched check runs beside the read rather than in front of it.
  assign base_valid = |(write_select & touched) & !fresh;

  // SATURATING ADD
  // The upper byte only increments, so it is chosen by the low carry to keep the loop short.
  assign low_sum = {1'b0, base[7:0]} + {1'b0, weight};
  assign high = base[ACC_W-1:8];
  assign high_next = low_sum[8] ? high + 8'd1 : high;

  always_comb begin
    if (!base_valid) begin
      update = {8'd0, weight};
    end else if (low_sum[8] & (&high)) begin
      update = '1;
    end else begin
      update = {high_next, low_sum[7:0]};
    end
  end

  // WORDS
  // Every word of the bank takes the same data; only the selected word's clock pulses.
  for (genvar i = 0; i < 16; i++) begin : g_word
    logic             gated_clk;
    logic [ACC_W-1:0] value;

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= update;
    end

    assign words[i] = value;
  end

  // TOUCHED BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touched <= '0;
    end else begin
      touched <= (touched & {16{!clear}}) | write_select;
    end
  end

endmodule
