// Shared sizes and field positions of the rasterizer.
package rast_pkg;

  // SCREEN AND TILES
  localparam int SCREEN_W_PX = 256;
  localparam int SCREEN_H_PX = 128;
  localparam int TILES_X = 32;
  localparam int TILES_Y = 16;
  localparam int NUM_TILES = 512;
  localparam int SUBPIXEL_BITS = 5;

  // BATCHES
  localparam int BATCH_SLOTS = 1024;
  localparam int SLOT_W = 10;
  localparam int TILE_W = 9;

  // PIECE FIELDS (entry bits 41:0 and pc_piece)
  localparam int PIECE_W = 42;
  localparam int P_X0_LSB = 0;
  localparam int P_Y0_LSB = 10;
  localparam int P_DX_LSB = 20;
  localparam int P_DY_LSB = 27;
  localparam int P_INT_LSB = 34;
  localparam int COORD_W = 10;
  localparam int DELTA_W = 7;
  localparam int INTENSITY_W = 8;

  // ENTRY FIELDS
  localparam int E_LINK_LSB = 42;
  localparam int E_LINK_VALID = 52;
  localparam int E_LINK2_LSB = 53;
  localparam int E_LINK2_VALID = 63;
  localparam int HEAD_DIST_LSB = 10;
  localparam int HEAD_DIST_W = 6;
  localparam int ENTRY_W = 64;

  // TILE ENGINE
  localparam int PC_CREDITS = 12;
  localparam int ACC_W = 16;
  localparam int ROW_W = 128;

endpackage
