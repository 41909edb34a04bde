// Start pixel, neighbour pixel and boundary crossing of a piece along one axis.
module rast_tile_axis
  import rast_pkg::*;
(
  input  logic [COORD_W-1:0] start,            // tile-relative, signed
  input  logic [DELTA_W-1:0] delta,            // signed, magnitude at most 32
  output logic [2:0]         first_pixel,
  output logic               first_inside,
  output logic [2:0]         second_pixel,
  output logic               second_inside,
  output logic               crossing,
  output logic [4:0]         numerator,        // distance to the boundary
  output logic [5:0]         denominator       // magnitude of delta
);

  logic       negative;
  logic [4:0] offset;
  logic       on_boundary;
  logic [5:0] distance;
  logic [5:0] first_cell;
  logic [5:0] second_cell;

  // DIRECTION AND LENGTH
  assign negative = delta[DELTA_W-1];
  assign denominator = negative ? 6'(-delta) : delta[5:0];

  // BOUNDARY AHEAD
  // A start exactly on a boundary belongs to the pixel on the side it moves into.
  assign offset = start[4:0];
  assign on_boundary = offset == 5'd0;
  assign distance = negative ? (on_boundary ? 6'd32 : {1'b0, offset}) : 6'd32 - {1'b0, offset};
  assign crossing = denominator > distance;
  assign numerator = distance[4:0];

  // PIXELS
  assign first_cell = {start[COORD_W-1], start[COORD_W-1:5]} - {5'd0, negative & on_boundary};
  assign second_cell = negative ? first_cell - 6'd1 : first_cell + 6'd1;
  assign first_pixel = first_cell[2:0];
  assign first_inside = first_cell[5:3] == 3'd0;
  assign second_pixel = second_cell[2:0];
  assign second_inside = second_cell[5:3] == 3'd0;

endmodule
