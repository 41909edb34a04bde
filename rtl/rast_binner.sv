// Binner writing one tile-relative entry per cycle into the lists of the active buffer.
module rast_binner
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   piece_valid,
  output logic                   piece_ready,
  input  logic [14:0]            piece_x0,
  input  logic [13:0]            piece_y0,
  input  logic [14:0]            piece_x1,
  input  logic [13:0]            piece_y1,
  input  logic [7:0]             piece_intensity,

  input  logic                   flush_req,
  input  logic [1:0]             buf_free,
  input  logic                   occ_clear,
  input  logic [TILE_W-1:0]      occ_clear_tile,
  input  logic                   sweep_busy,
  input  logic                   sample_busy,
  input  logic                   former_busy,
  output logic                   sample_hold,

  output logic                   batch_close,
  output logic                   close_buf,
  output logic [SLOT_W:0]        batch_entries,
  output logic [NUM_TILES-1:0]   occ_map_0,
  output logic [NUM_TILES-1:0]   occ_map_1,
  output logic                   batch_open,
  output logic                   entry_write,
  output logic                   bin_stall,
  output logic                   front_busy,

  // Next values of the write stage, registered again beside each SRAM
  output logic                   active_next,
  output logic                   pw_next_valid,
  output logic [SLOT_W-1:0]      pw_next_slot,
  output logic [ENTRY_W-1:0]     pw_next_data,
  output logic [15:0]            hw_next_data,
  output logic [TILE_W-1:0]      hw_next_tile,
  output logic                   hr_valid,
  output logic [TILE_W-1:0]      hr_tile,
  input  logic [15:0]            hr_data
);

  // Piece fields carried with every entry except the tile-relative high bits
  localparam int SHARED_W = 8 + 8 + 2 * DELTA_W + INTENSITY_W;

  typedef struct packed {
    logic [TILE_W-1:0] tile;
    logic [1:0]        x_high;   // bits 9:8 of the tile-relative x0
    logic [1:0]        y_high;
  } entry_t;

  logic issue;
  logic serial_free;

  // PIXEL STAGE
  logic [DELTA_W-1:0] dx;
  logic [DELTA_W-1:0] dy;
  logic               dx_neg;
  logic               dy_neg;
  logic               dx_pos;
  logic               dy_pos;
  logic [9:0]         start_px;
  logic [8:0]         start_py;
  logic [9:0]         end_px;
  logic [8:0]         end_py;

  assign dx = piece_x1[DELTA_W-1:0] - piece_x0[DELTA_W-1:0];
  assign dy = piece_y1[DELTA_W-1:0] - piece_y0[DELTA_W-1:0];
  assign dx_neg = dx[DELTA_W-1];
  assign dy_neg = dy[DELTA_W-1];
  assign dx_pos = !dx_neg && (dx != '0);
  assign dy_pos = !dy_neg && (dy != '0);

  // The interior just after the start lies in the start pixel, the interior
  // just before the end in the end pixel, so a point on a pixel edge counts
  // in the pixel on the side the piece lies.
  assign start_px = piece_x0[14:5] - 10'(dx_neg && (piece_x0[4:0] == 5'd0));
  assign start_py = piece_y0[13:5] - 9'(dy_neg && (piece_y0[4:0] == 5'd0));
  assign end_px = piece_x1[14:5] - 10'(dx_pos && (piece_x1[4:0] == 5'd0));
  assign end_py = piece_y1[13:5] - 9'(dy_pos && (piece_y1[4:0] == 5'd0));

  logic [4:0]         dist_x;        // start to crossing boundary
  logic [4:0]         dist_y;
  logic [5:0]         abs_dx;
  logic [5:0]         abs_dy;

  assign dist_x = dx_pos ? -piece_x0[4:0] : piece_x0[4:0];
  assign dist_y = dy_pos ? -piece_y0[4:0] : piece_y0[4:0];
  assign abs_dx = dx_neg ? 6'(-dx) : dx[5:0];
  assign abs_dy = dy_neg ? 6'(-dy) : dy[5:0];

  logic                pixel_valid;
  logic [9:3]          pixel_px;         // start pixel, signed, tile and screen bits
  logic [8:3]          pixel_py;
  logic [9:3]          pixel_ex;         // pixel across the crossing
  logic [8:3]          pixel_ey;
  logic                pixel_cross_x;
  logic                pixel_cross_y;
  logic [9:0]          pixel_time_x;     // |bx - x0| * |dy|
  logic [9:0]          pixel_time_y;     // |by - y0| * |dx|
  logic [SHARED_W-1:0] pixel_shared;
  logic [1:0]          pixel_x_high;
  logic [1:0]          pixel_y_high;

  logic pixel_none;
  logic pixel_leave;
  logic pixel_accept;

  assign pixel_leave = pixel_valid && (pixel_none || serial_free);
  assign pixel_accept = !pixel_valid || pixel_leave;
  assign piece_ready = pixel_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else if (pixel_accept) begin
      pixel_valid <= piece_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_accept) begin
      pixel_px <= start_px[9:3];
      pixel_py <= start_py[8:3];
      pixel_ex <= end_px[9:3];
      pixel_ey <= end_py[8:3];
      pixel_cross_x <= start_px[0] ^ end_px[0];
      pixel_cross_y <= start_py[0] ^ end_py[0];
      pixel_time_x <= {5'd0, dist_x} * {4'd0, abs_dy};
      pixel_time_y <= {5'd0, dist_y} * {4'd0, abs_dx};
      pixel_shared <= {piece_intensity, dy, dx, piece_y0[7:0], piece_x0[7:0]};
      pixel_x_high <= piece_x0[9:8];
      pixel_y_high <= piece_y0[9:8];
    end
  end

  // PIXEL LIST AND TILES
  // Through a pixel corner the diagonal pixel follows the start directly.
  logic       x_first;
  logic       tie;
  logic       has_second;
  logic       has_third;
  logic [9:3] second_x;       // tile and screen bits of the second pixel
  logic [8:3] second_y;
  logic       on_first;
  logic       on_second;
  logic       on_third;
  logic       second_tile_new;
  logic       third_tile_new;
  logic [2:0] wanted;
  entry_t     entry_first;
  entry_t     entry_second;
  entry_t     entry_third;

  assign x_first = pixel_time_x < pixel_time_y;
  assign tie = pixel_time_x == pixel_time_y;
  assign has_second = pixel_cross_x || pixel_cross_y;
  assign has_third = pixel_cross_x && pixel_cross_y && !tie;
  assign second_x = (pixel_cross_x && (!pixel_cross_y || x_first || tie)) ? pixel_ex[9:3] : pixel_px[9:3];
  assign second_y = (pixel_cross_y && (!pixel_cross_x || !x_first)) ? pixel_ey[8:3] : pixel_py[8:3];

  assign on_first = (pixel_px[9:8] == 2'd0) && (pixel_py[8:7] == 2'd0);
  assign on_second = (second_x[9:8] == 2'd0) && (second_y[8:7] == 2'd0);
  assign on_third = (pixel_ex[9:8] == 2'd0) && (pixel_ey[8:7] == 2'd0);
  assign second_tile_new = (second_x[9:3] != pixel_px[9:3]) || (second_y[8:3] != pixel_py[8:3]);
  assign third_tile_new = (pixel_ex[9:3] != second_x[9:3]) || (pixel_ey[8:3] != second_y[8:3]);

  assign wanted[0] = on_first;
  assign wanted[1] = has_second && on_second && second_tile_new;
  assign wanted[2] = has_third && on_third && third_tile_new;
  assign pixel_none = (wanted == 3'd0);

  function automatic entry_t make_entry(input logic [4:0] tile_x, input logic [3:0] tile_y,
                                        input logic [1:0] x_high, input logic [1:0] y_high);
    entry_t result;
    result.tile = {tile_y, tile_x};
    result.x_high = x_high - tile_x[1:0];
    result.y_high = y_high - tile_y[1:0];
    return result;
  endfunction

  assign entry_first = make_entry(pixel_px[7:3], pixel_py[6:3], pixel_x_high, pixel_y_high);
  assign entry_second = make_entry(second_x[7:3], second_y[6:3], pixel_x_high, pixel_y_high);
  assign entry_third = make_entry(pixel_ex[7:3], pixel_ey[6:3], pixel_x_high, pixel_y_high);

  // SERIALIZER
  logic                serial_valid;
  logic                serial_started;
  logic [1:0]          serial_count;
  // Three named registers rather than an unpacked array: synthesis took the array for a memory and
  // named its flops after merged 26-bit words, which the check of the final netlist against the RTL
  // could not match.
  entry_t              serial_entry_0;
  entry_t              serial_entry_1;
  entry_t              serial_entry_2;
  logic [SHARED_W-1:0] serial_shared;

  logic pixel_load;

  assign pixel_load = pixel_valid && !pixel_none && serial_free;
  assign serial_free = !serial_valid || (issue && (serial_count == 2'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serial_valid <= 1'b0;
      serial_started <= 1'b0;
      serial_count <= 2'd0;
    end else if (pixel_load) begin
      serial_valid <= 1'b1;
      serial_started <= 1'b0;
      serial_count <= 2'(wanted[0]) + 2'(wanted[1]) + 2'(wanted[2]);
    end else if (issue) begin
      serial_valid <= (serial_count != 2'd1);
      serial_started <= 1'b1;
      serial_count <= serial_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_load) begin
      serial_entry_0 <= wanted[0] ? entry_first : (wanted[1] ? entry_second : entry_third);
      serial_entry_1 <= (wanted[0] && wanted[1]) ? entry_second : entry_third;
      serial_entry_2 <= entry_third;
      serial_shared <= pixel_shared;
    end else if (issue) begin
      serial_entry_0 <= serial_entry_1;
      serial_entry_1 <= serial_entry_2;
    end
  end

  // BATCH CONTROL
  logic [SLOT_W:0] slot_count;
  logic            fits;
  logic            pipe_empty;
  logic            fit_close;
  logic            flush_pending;
  logic            flush_close;
  logic            want_close;
  logic            close_now;
  logic            other_free;

  logic            read_valid;
  logic            wait_valid;
  logic            chain_valid;
  logic            active_buf;
  logic            pw_valid;
  logic [SLOT_W-1:0] pw_slot;
  logic [SLOT_W-1:0] pw_link;

  assign fits = ({1'b0, slot_count} + {10'd0, serial_count}) <= 12'(BATCH_SLOTS);
  assign pipe_empty = !read_valid && !wait_valid && !chain_valid && !pw_valid;
  assign other_free = active_buf ? buf_free[0] : buf_free[1];

  // A flush stops the sample port and closes once every sample taken before
  // it has been binned, so the batch it closes is exactly the input so far.
  assign fit_close = serial_valid && !serial_started && !fits;
  assign flush_close = flush_pending && !sample_busy && !former_busy && !pixel_valid && !serial_valid;
  assign want_close = fit_close || flush_close;

  // Closing waits for the last head and piece writes to land, and skips the
  // cycle of a close because buf_free of the buffer just closed is not yet low.
  assign close_now = want_close && pipe_empty && other_free && !batch_close;
  assign bin_stall = want_close && pipe_empty && !other_free && !batch_close;
  assign issue = serial_valid && (serial_started || fits);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_buf <= 1'b0;
      slot_count <= '0;
      flush_pending <= 1'b0;
      batch_close <= 1'b0;
      close_buf <= 1'b0;
      batch_entries <= '0;
    end else begin
      batch_close <= close_now;
      if (close_now) begin
        active_buf <= !active_buf;
        close_buf <= active_buf;
        batch_entries <= slot_count;
        slot_count <= '0;
      end else if (issue) begin
        slot_count <= slot_count + 1'b1;
      end
      // A request in the cycle of a flush's close is absorbed into that close.
      if (close_now && flush_close) begin
        flush_pending <= 1'b0;
      end else if (flush_req) begin
        flush_pending <= 1'b1;
      end
    end
  end

  assign batch_open = (slot_count != '0);
  assign sample_hold = sweep_busy || flush_pending;
  assign front_busy = sample_busy || former_busy || pixel_valid || serial_valid || !pipe_empty || flush_pending;

  // OCCUPANCY MAPS
  // Each map sees one tile a cycle, the issued entry's while it is the active
  // map (bit set) or the scanner's while it is closed (bit cleared). Row and
  // column selects are forced to all ones to clear a map whole, so every bit
  // is one select and one mux. Reset clears both maps the same way.
  entry_t            issue_entry;
  logic [TILE_W-1:0] issue_tile;
  logic              occupied;

  assign issue_entry = serial_entry_0;
  assign issue_tile = issue_entry.tile;
  assign occupied = active_buf ? occ_map_1[issue_tile] : occ_map_0[issue_tile];

  function automatic logic [NUM_TILES-1:0] map_next(input logic [NUM_TILES-1:0] current,
                                                    input logic wipe, input logic strobe,
                                                    input logic value, input logic [TILE_W-1:0] tile);
    logic [TILES_Y-1:0]   row_select;
    logic [TILES_X-1:0]   column_select;
    logic [NUM_TILES-1:0] result;
    for (int r = 0; r < TILES_Y; r++) begin
      row_select[r] = wipe || (strobe && (tile[8:5] == 4'(r)));
    end
    for (int c = 0; c < TILES_X; c++) begin
      column_select[c] = wipe || (tile[4:0] == 5'(c));
    end
    for (int i = 0; i < NUM_TILES; i++) begin
      result[i] = (row_select[i / TILES_X] && column_select[i % TILES_X]) ? value : current[i];
    end
    return result;
  endfunction

  logic wipe_0;
  logic wipe_1;

  assign wipe_0 = !rst_n || (close_now && active_buf);
  assign wipe_1 = !rst_n || (close_now && !active_buf);

  always_ff @(posedge clk) begin
    occ_map_0 <= map_next(occ_map_0, wipe_0, active_buf ? occ_clear : issue,
                          !active_buf && !wipe_0, active_buf ? occ_clear_tile : issue_tile);
    occ_map_1 <= map_next(occ_map_1, wipe_1, active_buf ? issue : occ_clear,
                          active_buf && !wipe_1, active_buf ? issue_tile : occ_clear_tile);
  end

  // HEAD PIPELINE
  // The read stage reads the head, the chain stage takes the captured word
  // two cycles later, and the write stage writes the entry and the new head.
  // An entry for the same tile in one of the three stages ahead has not
  // landed yet (from the write stage it lands in this very cycle), so its
  // result is forwarded and the read is not issued.
  logic [PIECE_W-1:0] issue_piece;
  logic               match_1;
  logic               match_2;
  logic               match_3;

  logic [TILE_W-1:0]  read_tile;
  logic [SLOT_W-1:0]  read_slot;
  logic [PIECE_W-1:0] read_piece;
  logic               read_occupied;
  logic [2:0]         read_match;

  logic [TILE_W-1:0]  wait_tile;
  logic [SLOT_W-1:0]  wait_slot;
  logic [PIECE_W-1:0] wait_piece;
  logic               wait_occupied;
  logic [2:0]         wait_match;

  logic [TILE_W-1:0]  chain_tile;
  logic [SLOT_W-1:0]  chain_slot;
  logic [PIECE_W-1:0] chain_piece;
  logic               chain_occupied;
  logic [2:0]         chain_match;

  assign issue_piece = {serial_shared[SHARED_W-1:16],
                        issue_entry.y_high, serial_shared[15:8],
                        issue_entry.x_high, serial_shared[7:0]};
  assign match_1 = read_valid && (read_tile == issue_tile);
  assign match_2 = wait_valid && (wait_tile == issue_tile);
  assign match_3 = chain_valid && (chain_tile == issue_tile);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      wait_valid <= 1'b0;
      chain_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      wait_valid <= read_valid;
      chain_valid <= wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_tile <= issue_tile;
    read_slot <= slot_count[SLOT_W-1:0];
    read_piece <= issue_piece;
    read_occupied <= occupied;
    read_match <= {match_3, match_2, match_1};
    wait_tile <= read_tile;
    wait_slot <= read_slot;
    wait_piece <= read_piece;
    wait_occupied <= read_occupied;
    wait_match <= read_match;
    chain_tile <= wait_tile;
    chain_slot <= wait_slot;
    chain_piece <= wait_piece;
    chain_occupied <= wait_occupied;
    chain_match <= wait_match;
  end

  assign hr_valid = read_valid && read_occupied && (read_match == 3'd0);
  assign hr_tile = read_tile;

  // Results of the last three writes (write stage and two delays)
  logic [SLOT_W-1:0] near_slot [3];
  logic [SLOT_W-1:0] near_link [3];
  logic              near_second [3];   // its new head has a distance
  logic [SLOT_W-1:0] delay_slot [2];
  logic [SLOT_W-1:0] delay_link [2];
  logic              delay_second [2];
  logic              write_second;

  always_comb begin
    near_slot[0] = pw_slot;
    near_link[0] = pw_link;
    near_second[0] = write_second;
    for (int n = 1; n < 3; n++) begin
      near_slot[n] = delay_slot[n-1];
      near_link[n] = delay_link[n-1];
      near_second[n] = delay_second[n-1];
    end
  end

  // CHAIN STAGE
  logic [SLOT_W-1:0]      head_slot;
  logic [HEAD_DIST_W-1:0] head_dist;
  logic [SLOT_W-1:0]      distance;
  logic                   link_valid;
  logic [SLOT_W-1:0]      link;
  logic                   second_valid;
  logic [SLOT_W-1:0]      second_link;
  logic [HEAD_DIST_W-1:0] new_dist;

  assign head_slot = hr_data[SLOT_W-1:0];
  assign head_dist = hr_data[HEAD_DIST_LSB +: HEAD_DIST_W];
  assign distance = chain_slot - head_slot;

  always_comb begin
    link_valid = 1'b1;
    link = head_slot;
    second_valid = (head_dist != '0);
    second_link = head_slot - SLOT_W'(head_dist);
    new_dist = (distance < 10'd64) ? distance[HEAD_DIST_W-1:0] : '0;
    for (int n = 2; n >= 0; n--) begin
      if (chain_match[n]) begin
        link = near_slot[n];
        second_valid = near_second[n];
        second_link = near_second[n] ? near_link[n] : near_slot[n];
        new_dist = HEAD_DIST_W'(chain_slot - near_slot[n]);
      end
    end
    if (!chain_occupied) begin
      link_valid = 1'b0;
      link = '0;
      second_valid = 1'b0;
      second_link = '0;
      new_dist = '0;
    end
  end

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pw_valid <= 1'b0;
    end else begin
      pw_valid <= chain_valid;
    end
  end

  always_ff @(posedge clk) begin
    pw_slot <= pw_next_slot;
    pw_link <= pw_next_data[E_LINK_LSB +: SLOT_W];
    write_second <= (new_dist != '0);
    delay_slot[0] <= pw_slot;
    delay_link[0] <= pw_link;
    delay_second[0] <= write_second;
    delay_slot[1] <= delay_slot[0];
    delay_link[1] <= delay_link[0];
    delay_second[1] <= delay_second[0];
  end

  assign entry_write = pw_valid;

  assign active_next = close_now ? !active_buf : active_buf;
  assign pw_next_valid = chain_valid;
  assign pw_next_slot = chain_slot;
  assign pw_next_data = {second_valid, second_link, link_valid, link, chain_piece};
  assign hw_next_data = {new_dist, chain_slot};
  assign hw_next_tile = chain_tile;

endmodule
