// Result register of the coverage tile and its row read.
module rast_tile_result
  import rast_pkg::*;
(
  input  logic                           clk,
  input  logic                           load,
  input  logic [3:0][15:0][ACC_W-1:0]    bank_words,
  input  logic [3:0][15:0]               bank_touched,
  input  logic [2:0]                     row_select,
  output logic [ROW_W-1:0]               row
);

  logic [63:0][ACC_W-1:0] pixel;
  logic [63:0]            written;   // pixel was touched in the tile
  logic [ROW_W-1:0]       row_next;

  // COPY IN PIXEL ORDER
  // Pixel (x, y) sits in bank {y[0], x[0]} at word {y[2:1], x[2:1]}. The touched bits travel
  // with the words and mask the row on the way out, to avoid a gate on every copied bit.
  for (genvar y = 0; y < 8; y++) begin : g_row
    for (genvar x = 0; x < 8; x++) begin : g_pixel
      localparam int BANK = (y % 2) * 2 + (x % 2);
      localparam int WORD = (y / 2) * 4 + (x / 2);

      logic [ACC_W-1:0] value;
      logic             touched;

      always_ff @(posedge clk) begin
        if (load) begin
          value <= bank_words[BANK][WORD];
          touched <= bank_touched[BANK][WORD];
        end
      end

      assign pixel[y * 8 + x] = value;
      assign written[y * 8 + x] = touched;
    end
  end

  // ROW READ
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      row_next[x * ACC_W +: ACC_W] = written[{row_select, 3'(x)}] ? pixel[{row_select, 3'(x)}] : '0;
    end
  end

  always_ff @(posedge clk) begin
    row <= row_next;
  end

endmodule
