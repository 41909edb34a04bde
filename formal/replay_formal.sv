// Replay fed by the binner as in rast_top, or by free maps and closes, every other input free.
module replay_formal
  import rast_pkg::*;
#(
  parameter int NUM_ENGINES = 4,
  parameter bit FREE_MAPS = 1'b0
) (
  input logic                          clk,
  input logic                          rst_n,

  // BINNER SIDE
  input logic                          piece_valid,
  input logic [14:0]                   piece_x0,
  input logic [13:0]                   piece_y0,
  input logic [14:0]                   piece_x1,
  input logic [13:0]                   piece_y1,
  input logic [7:0]                    piece_intensity,
  input logic                          flush_req,
  input logic                          sweep_busy,
  input logic                          sample_busy,
  input logic                          former_busy,
  input logic [15:0]                   hr_data,

  // FREE MAPS
  input logic                          free_close,
  input logic                          free_close_buf,
  input logic [NUM_TILES-1:0]          free_map_0,
  input logic [NUM_TILES-1:0]          free_map_1,

  // REPLAY SIDE
  input logic                          merge_done,
  input logic [15:0]                   sr_data,
  input logic [1:0][ENTRY_W-1:0]       pr_data,
  input logic                          own_pop,
  input logic [NUM_ENGINES-1:0]        pc_credit
);

  // RESET
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // MAPS AND CLOSES
  logic                 binner_close;
  logic                 binner_close_buf;
  logic [NUM_TILES-1:0] binner_map_0;
  logic [NUM_TILES-1:0] binner_map_1;
  logic                 batch_close;
  logic                 close_buf;
  logic [NUM_TILES-1:0] occ_map_0;
  logic [NUM_TILES-1:0] occ_map_1;
  logic [1:0]           buf_free;
  logic                 occ_clear;
  logic [TILE_W-1:0]    occ_clear_tile;

  assign batch_close = FREE_MAPS ? free_close : binner_close;
  assign close_buf = FREE_MAPS ? free_close_buf : binner_close_buf;
  assign occ_map_0 = FREE_MAPS ? free_map_0 : binner_map_0;
  assign occ_map_1 = FREE_MAPS ? free_map_1 : binner_map_1;

  // CREDITS
  // A tile returns one credit for each piece it was sent, so the walker's count never
  // passes PC_CREDITS.
  logic [NUM_ENGINES-1:0]      pc_valid;
  logic [NUM_ENGINES-1:0][4:0] unreturned;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unreturned[e] <= 5'd0;
      end else begin
        unreturned[e] <= unreturned[e] + 5'(pc_valid[e]) - 5'(pc_credit[e]);
      end
    end

    always_comb begin
      if (!rst_n || unreturned[e] == 5'd0) begin
        assume (!pc_credit[e]);
      end
    end

    // induction helper, every credit held, in flight or owed by the tile
    always_comb begin
      if (!first_cycle) begin
        assert (8'(u_replay.g_walker[e].u_walker.credits) + 8'(u_replay.g_walker[e].u_walker.credit_in)
                + 8'(u_replay.g_walker[e].u_walker.flight_valid[0]) + 8'(u_replay.g_walker[e].u_walker.flight_valid[1])
                + 8'(pc_valid[e]) + 8'(unreturned[e]) == 8'(PC_CREDITS));
      end
    end
  end

  rast_binner u_binner (
    .clk             (clk),
    .rst_n           (rst_n),
    .piece_valid     (piece_valid),
    .piece_ready     (),
    .piece_x0        (piece_x0),
    .piece_y0        (piece_y0),
    .piece_x1        (piece_x1),
    .piece_y1        (piece_y1),
    .piece_intensity (piece_intensity),
    .flush_req       (flush_req),
    .buf_free        (buf_free),
    .occ_clear       (occ_clear),
    .occ_clear_tile  (occ_clear_tile),
    .sweep_busy      (sweep_busy),
    .sample_busy     (sample_busy),
    .former_busy     (former_busy),
    .sample_hold     (),
    .batch_close     (binner_close),
    .close_buf       (binner_close_buf),
    .batch_entries   (),
    .occ_map_0       (binner_map_0),
    .occ_map_1       (binner_map_1),
    .batch_open      (),
    .entry_write     (),
    .bin_stall       (),
    .front_busy      (),
    .active_next     (),
    .pw_next_valid   (),
    .pw_next_slot    (),
    .pw_next_data    (),
    .hw_next_data    (),
    .hw_next_tile    (),
    .hr_valid        (),
    .hr_tile         (),
    .hr_data         (hr_data)
  );

  rast_replay #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_replay (
    .clk            (clk),
    .rst_n          (rst_n),
    .batch_close    (batch_close),
    .close_buf      (close_buf),
    .occ_map_0      (occ_map_0),
    .occ_map_1      (occ_map_1),
    .buf_free       (buf_free),
    .occ_clear      (occ_clear),
    .occ_clear_tile (occ_clear_tile),
    .merge_done     (merge_done),
    .replay_busy    (),
    .sr_valid       (),
    .sr_tile        (),
    .sr_data        (sr_data),
    .pr_valid       (),
    .pr_addr        (),
    .pr_data        (pr_data),
    .own_push       (),
    .own_tile       (),
    .own_engine     (),
    .own_tag        (),
    .own_pop        (own_pop),
    .scan_tag       (),
    .scan_pos       (),
    .pc_valid       (pc_valid),
    .pc_last        (),
    .pc_piece       (),
    .pc_credit      (pc_credit)
  );

  // SCANNER INVARIANTS
  // Induction helpers for the row-load property: the scanned map changes only where
  // tiles were dealt, rows still to visit are occupied, and the fetched row is the next.
  if (!FREE_MAPS) begin : g_scan
    logic [NUM_TILES-1:0] scanned_map;
    logic [TILES_Y-1:0]   scanned_rows;
    logic [TILES_Y-1:0]   todo;
    logic [TILES_X-1:0]   next_bits;

    assign scanned_map = u_replay.scan_buf ? occ_map_1 : occ_map_0;
    assign todo = u_replay.rows_todo;
    assign next_bits = scanned_map[u_replay.next_row * TILES_X +: TILES_X];

    always_comb begin
      for (int r = 0; r < TILES_Y; r++) begin
        scanned_rows[r] = |scanned_map[r * TILES_X +: TILES_X];
      end
    end

    always_comb begin
      if (!first_cycle) begin
        if (batch_close) begin
          assert (u_binner.active_buf != close_buf);
        end
        if (u_replay.wait_valid) begin
          assert (!u_replay.scan_active);
          assert (!buf_free[u_replay.wait_buf]);
          assert (u_binner.active_buf != u_replay.wait_buf);
        end
        if (occ_clear) begin
          assert (u_replay.scan_active);
        end
        if (u_replay.scan_active) begin
          if (u_replay.cand_any) begin
            assert (!todo[u_replay.row_cur]);
          end
          assert (!buf_free[u_replay.scan_buf]);
          assert (u_binner.active_buf != u_replay.scan_buf);
          assert ((todo & ~scanned_rows) == '0);
          if (occ_clear) begin
            assert (!todo[occ_clear_tile[TILE_W-1:5]]);
          end
          if (u_replay.fetch_ready && u_replay.next_row_any) begin
            assert (u_replay.load_bits == next_bits);
          end
        end
        if (!u_replay.start_delayed) begin
          assert (u_replay.next_row_any == (todo != '0));
          if (u_replay.next_row_any) begin
            assert (todo[u_replay.next_row]);
            assert ((todo & ((16'd1 << u_replay.next_row) - 16'd1)) == '0);
          end
        end
      end
    end
  end

endmodule
