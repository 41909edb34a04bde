// Piece input queue of the coverage tile, held in flops.
module rast_tile_fifo
  import rast_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [PIECE_W:0]   push_data,
  input  logic               pop,
  output logic               empty,
  output logic [PIECE_W:0]   head
);

  localparam int POINTER_W = $clog2(PC_CREDITS);

  logic [PIECE_W:0]     entry [PC_CREDITS];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;

  // STORAGE
  // No full check: the sender holds one credit per entry.
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  assign head = entry[read_pointer];
  assign empty = count == '0;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(PC_CREDITS - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(PC_CREDITS - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
    end
  end

endmodule
