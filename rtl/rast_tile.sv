// Coverage tile: accumulates the weighted pixel coverage of one screen tile's pieces.
module rast_tile
  import rast_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pc_valid,
  input  logic               pc_last,
  input  logic [PIECE_W-1:0] pc_piece,
  output logic               pc_credit,
  output logic               res_valid,
  output logic               res_seq,
  input  logic [2:0]         res_row_sel,
  input  logic               res_release,
  output logic [ROW_W-1:0]   res_row,
  input  logic               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]         scan_in,         // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]         scan_out
);

  localparam int CROSS_STAGES = 4;

  typedef struct packed {
    logic                   last;
    logic [INTENSITY_W-1:0] intensity;
    logic [2:0]             x_first;
    logic                   x_first_inside;
    logic [2:0]             x_second;
    logic                   x_second_inside;
    logic                   x_crossing;
    logic [2:0]             y_first;
    logic                   y_first_inside;
    logic [2:0]             y_second;
    logic                   y_second_inside;
    logic                   y_crossing;
  } cross_t;

  // PORT REGISTERS
  logic               in_valid;
  logic               in_last;
  logic [PIECE_W-1:0] in_piece;
  logic [2:0]         row_select;
  logic               release_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      release_q <= 1'b0;
    end else begin
      in_valid <= pc_valid;
      release_q <= res_release;
    end
  end

  always_ff @(posedge clk) begin
    in_last <= pc_last;
    in_piece <= pc_piece;
    row_select <= res_row_sel;
  end

  // INPUT QUEUE
  logic             queue_empty;
  logic [PIECE_W:0] queue_head;
  logic             pop;
  logic [1:0]       ends_pending;   // last pieces taken and not yet copied out
  logic             result_free;
  logic             pop_allowed;
  logic             copy;

  rast_tile_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (in_valid),
    .push_data ({in_last, in_piece}),
    .pop       (pop),
    .empty     (queue_empty),
    .head      (queue_head)
  );

  // Pieces behind a tile end may only enter the pipeline while that end is sure to find the
  // result register free, because nothing after the queue can stall.
  assign result_free = !res_valid | release_q;
  assign pop_allowed = (ends_pending == 2'd0) | ((ends_pending == 2'd1) & result_free);
  assign pop = !queue_empty & pop_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ends_pending <= 2'd0;
      pc_credit <= 1'b0;
    end else begin
      ends_pending <= ends_pending + 2'(pop & queue_head[PIECE_W]) - 2'(copy);
      pc_credit <= pop;
    end
  end

  // PIECE REGISTER
  logic                   piece_valid;
  logic                   piece_last;
  logic [COORD_W-1:0]     piece_x0;
  logic [COORD_W-1:0]     piece_y0;
  logic [DELTA_W-1:0]     piece_dx;
  logic [DELTA_W-1:0]     piece_dy;
  logic [INTENSITY_W-1:0] piece_intensity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_valid <= 1'b0;
    end else begin
      piece_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    piece_last <= queue_head[PIECE_W];
    piece_x0 <= queue_head[P_X0_LSB +: COORD_W];
    piece_y0 <= queue_head[P_Y0_LSB +: COORD_W];
    piece_dx <= queue_head[P_DX_LSB +: DELTA_W];
    piece_dy <= queue_head[P_DY_LSB +: DELTA_W];
    piece_intensity <= queue_head[P_INT_LSB +: INTENSITY_W];
  end

  // CROSSINGS
  cross_t     cross_next;
  logic [4:0] x_numerator;
  logic [5:0] x_denominator;
  logic [4:0] y_numerator;
  logic [5:0] y_denominator;

  rast_tile_axis u_axis_x (
    .start         (piece_x0),
    .delta         (piece_dx),
    .first_pixel   (cross_next.x_first),
    .first_inside  (cross_next.x_first_inside),
    .second_pixel  (cross_next.x_second),
    .second_inside (cross_next.x_second_inside),
    .crossing      (cross_next.x_crossing),
    .numerator     (x_numerator),
    .denominator   (x_denominator)
  );

  rast_tile_axis u_axis_y (
    .start         (piece_y0),
    .delta         (piece_dy),
    .first_pixel   (cross_next.y_first),
    .first_inside  (cross_next.y_first_inside),
    .second_pixel  (cross_next.y_second),
    .second_inside (cross_next.y_second_inside),
    .crossing      (cross_next.y_crossing),
    .numerator     (y_numerator),
    .denominator   (y_denominator)
  );

  assign cross_next.last = piece_last;
  assign cross_next.intensity = piece_intensity;

  // DIVIDERS
  // Quotients of pieces that do not cross are not used.
  logic [9:0] x_time;
  logic [9:0] y_time;

  rast_tile_divider u_divider_x (
    .clk         (clk),
    .numerator   (x_numerator),
    .denominator (x_denominator),
    .quotient    (x_time)
  );

  rast_tile_divider u_divider_y (
    .clk         (clk),
    .numerator   (y_numerator),
    .denominator (y_denominator),
    .quotient    (y_time)
  );

  // Piece data alongside the dividers
  logic [CROSS_STAGES-1:0] cross_valid;
  cross_t                  cross_q [CROSS_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_valid <= '0;
    end else begin
      cross_valid <= {cross_valid[CROSS_STAGES-2:0], piece_valid};
    end
  end

  always_ff @(posedge clk) begin
    cross_q[0] <= cross_next;
    for (int i = 1; i < CROSS_STAGES; i++) begin
      cross_q[i] <= cross_q[i - 1];
    end
  end

  // ORDER AND FRACTIONS
  cross_t      order;
  logic        any_crossing;
  logic        both_crossings;
  logic        step_x;         // second pixel lies across the column boundary
  logic [9:0]  first_time;
  logic [9:0]  second_time;
  logic [10:0] fraction [3];
  logic [2:0]  slot_x [3];
  logic [2:0]  slot_y [3];
  logic [2:0]  slot_valid;

  assign order = cross_q[CROSS_STAGES-1];
  assign any_crossing = order.x_crossing | order.y_crossing;
  assign both_crossings = order.x_crossing & order.y_crossing;
  assign step_x = order.x_crossing & (!order.y_crossing | (x_time <= y_time));
  assign first_time = step_x ? x_time : y_time;
  assign second_time = step_x ? y_time : x_time;

  assign fraction[0] = any_crossing ? {1'b0, first_time} : 11'd1024;
  assign fraction[1] = (both_crossings ? {1'b0, second_time} : 11'd1024) - {1'b0, first_time};
  assign fraction[2] = 11'd1024 - {1'b0, second_time};

  assign slot_x[0] = order.x_first;
  assign slot_y[0] = order.y_first;
  assign slot_valid[0] = order.x_first_inside & order.y_first_inside;

  assign slot_x[1] = step_x ? order.x_second : order.x_first;
  assign slot_y[1] = step_x ? order.y_first : order.y_second;
  assign slot_valid[1] = any_crossing & (step_x ? order.x_second_inside & order.y_first_inside : order.x_first_inside & order.y_second_inside);

  assign slot_x[2] = order.x_second;
  assign slot_y[2] = order.y_second;
  assign slot_valid[2] = both_crossings & order.x_second_inside & order.y_second_inside;

  // BANK ROUTING
  // The slots of one piece always fall in different parity banks.
  logic [3:0]             split_valid_next;
  logic [3:0]             split_valid;
  logic [3:0][3:0]        split_index_next;
  logic [3:0][3:0]        split_index;
  logic [3:0][10:0]       split_fraction_next;
  logic [3:0][10:0]       split_fraction;
  logic                   split_piece_valid;
  logic                   split_last;
  logic [INTENSITY_W-1:0] split_intensity;

  for (genvar b = 0; b < 4; b++) begin : g_route
    logic [2:0] hit;

    for (genvar s = 0; s < 3; s++) begin : g_slot
      assign hit[s] = slot_valid[s] & ({slot_y[s][0], slot_x[s][0]} == 2'(b));
    end

    assign split_valid_next[b] = |hit;
    assign split_index_next[b] = hit[0] ? {slot_y[0][2:1], slot_x[0][2:1]} : hit[1] ? {slot_y[1][2:1], slot_x[1][2:1]} : {slot_y[2][2:1], slot_x[2][2:1]};
    assign split_fraction_next[b] = hit[0] ? fraction[0] : hit[1] ? fraction[1] : fraction[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_piece_valid <= 1'b0;
      split_valid <= '0;
    end else begin
      split_piece_valid <= cross_valid[CROSS_STAGES-1];
      split_valid <= split_valid_next & {4{cross_valid[CROSS_STAGES-1]}};
    end
  end

  always_ff @(posedge clk) begin
    split_last <= order.last;
    split_intensity <= order.intensity;
    split_index <= split_index_next;
    split_fraction <= split_fraction_next;
  end

  // WEIGHTS
  // A whole-pixel fraction (1024) needs no product.
  logic [3:0][7:0]  weight_next;
  logic [3:0][15:0] add_select;     // one-hot word per bank
  logic [3:0][7:0]  add_weight;
  logic             add_piece_valid;
  logic             add_last;

  for (genvar b = 0; b < 4; b++) begin : g_weight
    assign weight_next[b] = split_fraction[b][10] ? split_intensity : 8'((18'(split_fraction[b][9:0]) * 18'(split_intensity) + 18'd512) >> 10);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_piece_valid <= 1'b0;
    end else begin
      add_piece_valid <= split_piece_valid;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        add_select[b] <= '0;
      end else begin
        add_select[b] <= split_valid[b] ? 16'd1 << split_index[b] : 16'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    add_last <= split_last;
    add_weight <= weight_next;
  end

  // ACCUMULATOR
  logic                            tile_done;   // accumulator holds a finished tile
  logic [3:0][15:0][ACC_W-1:0]     bank_words;
  logic [3:0][15:0]                bank_touched;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    rast_tile_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_select (add_select[b]),
      .weight       (add_weight[b]),
      .fresh        (tile_done),
      .clear        (copy),
      .words        (bank_words[b]),
      .touched      (bank_touched[b])
    );
  end

  // TILE END
  // A piece of the next tile can add in the cycle of the copy; it reads its word as 0.
  assign copy = tile_done & result_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_done <= 1'b0;
      res_valid <= 1'b0;
      res_seq <= 1'b0;
    end else begin
      tile_done <= (tile_done & !copy) | (add_piece_valid & add_last);
      res_valid <= copy | (res_valid & !release_q);
      res_seq <= res_seq ^ copy;
    end
  end

  // RESULT
  rast_tile_result u_result (
    .clk          (clk),
    .load         (copy),
    .bank_words   (bank_words),
    .bank_touched (bank_touched),
    .row_select   (row_select),
    .row          (res_row)
  );

  assign scan_out = 2'b00;

endmodule
