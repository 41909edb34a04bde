// Segment former cutting each segment into pieces of at most one pixel per axis.
module rast_former (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        seg_valid,
  output logic        seg_ready,
  input  logic [14:0] seg_x0,
  input  logic [13:0] seg_y0,
  input  logic [14:0] seg_x1,
  input  logic [13:0] seg_y1,
  input  logic [7:0]  seg_intensity,

  output logic        piece_valid,
  input  logic        piece_ready,
  output logic [14:0] piece_x0,
  output logic [13:0] piece_y0,
  output logic [14:0] piece_x1,
  output logic [13:0] piece_y1,
  output logic [7:0]  piece_intensity,

  output logic        former_busy
);

  // Accumulators hold a point in 1/32 pixel with ten more fraction bits, so
  // piece i starts at the integer part of P0 * 1024 + i * (d << (10 - k)).
  localparam int ACC_X_W = 26;
  localparam int ACC_Y_W = 25;
  localparam int COUNT_W = 11;

  logic load;
  logic split_accept;

  // DIFFERENCE STAGE
  logic               delta_valid;
  logic [14:0]        delta_x0;
  logic [13:0]        delta_y0;
  logic signed [15:0] delta_dx;
  logic signed [14:0] delta_dy;
  logic [7:0]         delta_intensity;

  assign seg_ready = !delta_valid || split_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
    end else if (seg_ready) begin
      delta_valid <= seg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (seg_ready) begin
      delta_x0 <= seg_x0;
      delta_y0 <= seg_y0;
      delta_dx <= {seg_x1[14], seg_x1} - {seg_x0[14], seg_x0};
      delta_dy <= {seg_y1[13], seg_y1} - {seg_y0[13], seg_y0};
      delta_intensity <= seg_intensity;
    end
  end

  // SUBDIVISION STAGE
  // |d| - 1 per axis, whose bit length less five is the smallest k with
  // |d| <= 32 * 2^k. A negative d gives |d| - 1 as its complement.
  logic [14:0] magnitude_x;
  logic [14:0] magnitude_y;
  logic [14:0] magnitude;
  logic [3:0]  shift;

  always_comb begin
    if (delta_dx == 16'sd0) begin
      magnitude_x = 15'd0;
    end else if (delta_dx[15]) begin
      magnitude_x = ~delta_dx[14:0];
    end else begin
      magnitude_x = delta_dx[14:0] - 15'd1;
    end
    if (delta_dy == 15'sd0) begin
      magnitude_y = 15'd0;
    end else if (delta_dy[14]) begin
      magnitude_y = ~delta_dy;
    end else begin
      magnitude_y = delta_dy - 15'sd1;
    end
  end

  assign magnitude = magnitude_x | magnitude_y;

  always_comb begin
    shift = 4'd10;
    for (int b = 5; b <= 14; b++) begin
      if (magnitude[b]) begin
        shift = 4'(14 - b);
      end
    end
  end

  logic               split_valid;
  logic [14:0]        split_x0;
  logic [13:0]        split_y0;
  logic signed [15:0] split_dx;
  logic signed [14:0] split_dy;
  logic [7:0]         split_intensity;
  logic [3:0]         split_shift;       // 10 - k

  assign split_accept = !split_valid || load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else if (split_accept) begin
      split_valid <= delta_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (split_accept) begin
      split_x0 <= delta_x0;
      split_y0 <= delta_y0;
      split_dx <= delta_dx;
      split_dy <= delta_dy;
      split_intensity <= delta_intensity;
      split_shift <= shift;
    end
  end

  // STEP LOOP
  logic                      running;
  logic signed [ACC_X_W-1:0] acc_x;
  logic signed [ACC_Y_W-1:0] acc_y;
  logic signed [ACC_X_W-1:0] step_x;
  logic signed [ACC_Y_W-1:0] step_y;
  logic [COUNT_W-1:0]        remaining;   // pieces left, 1 to 1024
  logic [COUNT_W-1:0]        jump;        // one-hot run length tried
  logic [COUNT_W-1:0]        jump_max;    // one-hot 2^k
  logic [7:0]                intensity;

  logic                      step_enable;
  logic signed [ACC_X_W-1:0] next_x;
  logic signed [ACC_Y_W-1:0] next_y;
  logic                      off_screen;
  logic [COUNT_W-1:0]        jump_or_more;
  logic                      fits;
  logic                      single;
  logic                      advance;
  logic                      emit;
  logic                      grow;
  logic                      last;

  assign step_enable = running && (!piece_valid || piece_ready);

  // Carry-select sums, because the screen test on the upper bits closes the
  // loop back into the accumulators within the same cycle. The carry enters
  // as a low one on both operands, so that synthesis does not rebuild this
  // half as an increment of the plain sum.
  logic [13:0] sum_low_x;
  logic [12:0] sum_high_x;
  logic [13:0] sum_high_x_carry;   // bit 0 is the carry in, always zero
  logic [12:0] sum_low_y;
  logic [12:0] sum_high_y;
  logic [13:0] sum_high_y_carry;

  assign sum_low_x = {1'b0, acc_x[12:0]} + {1'b0, step_x[12:0]};
  assign sum_high_x = acc_x[25:13] + step_x[25:13];
  assign sum_high_x_carry = {acc_x[25:13], 1'b1} + {step_x[25:13], 1'b1};
  assign next_x = {sum_low_x[13] ? sum_high_x_carry[13:1] : sum_high_x, sum_low_x[12:0]};
  assign sum_low_y = {1'b0, acc_y[11:0]} + {1'b0, step_y[11:0]};
  assign sum_high_y = acc_y[24:12] + step_y[24:12];
  assign sum_high_y_carry = {acc_y[24:12], 1'b1} + {step_y[24:12], 1'b1};
  assign next_y = {sum_low_y[12] ? sum_high_y_carry[13:1] : sum_high_y, sum_low_y[11:0]};

  // Off screen only when both ends of the run lie beyond the same edge. A
  // start exactly on x = 0 or y = 0 is inside, so the low test is strict.
  logic low_x;
  logic low_y;
  logic high_x;
  logic high_y;

  assign low_x = acc_x[25] && next_x[25];
  assign high_x = !acc_x[25] && (acc_x[24:23] != 2'd0) && !next_x[25] && (next_x[24:23] != 2'd0);
  assign low_y = acc_y[24] && next_y[24];
  assign high_y = !acc_y[24] && (acc_y[23:22] != 2'd0) && !next_y[24] && (next_y[23:22] != 2'd0);
  assign off_screen = low_x || high_x || low_y || high_y;

  always_comb begin
    logic below;
    below = 1'b0;
    for (int b = 0; b < COUNT_W; b++) begin
      below = below | jump[b];
      jump_or_more[b] = below;
    end
  end

  assign fits = |(remaining & jump_or_more);
  assign single = jump[0];
  assign advance = single || (fits && off_screen);
  assign emit = single && !off_screen;
  assign grow = advance && !emit && (jump != jump_max);
  assign last = single && (remaining == 11'd1);
  assign load = split_valid && (!running || (step_enable && last));

  // Barrel shift of the segment delta by 10 - k
  logic signed [ACC_X_W-1:0] start_step_x;
  logic signed [ACC_Y_W-1:0] start_step_y;
  logic [COUNT_W-1:0]        start_count;

  assign start_step_x = ACC_X_W'(split_dx) <<< split_shift;
  assign start_step_y = ACC_Y_W'(split_dy) <<< split_shift;
  assign start_count = 11'd1024 >> split_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (load) begin
      running <= 1'b1;
    end else if (step_enable && advance && (remaining == jump)) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      acc_x <= {{(ACC_X_W - 25){split_x0[14]}}, split_x0, 10'd0};
      acc_y <= {{(ACC_Y_W - 24){split_y0[13]}}, split_y0, 10'd0};
      step_x <= start_step_x;
      step_y <= start_step_y;
      remaining <= start_count;
      jump <= 11'd1;
      jump_max <= start_count;
      intensity <= split_intensity;
    end else if (step_enable) begin
      if (advance) begin
        acc_x <= next_x;
        acc_y <= next_y;
        remaining <= remaining - jump;
      end
      if (grow) begin
        jump <= jump << 1;
        step_x <= step_x <<< 1;
        step_y <= step_y <<< 1;
      end else if (!advance) begin
        jump <= jump >> 1;
        step_x <= step_x >>> 1;
        step_y <= step_y >>> 1;
      end
    end
  end

  // PIECE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_valid <= 1'b0;
    end else if (step_enable && emit) begin
      piece_valid <= 1'b1;
    end else if (piece_ready) begin
      piece_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step_enable && emit) begin
      piece_x0 <= acc_x[24:10];
      piece_y0 <= acc_y[23:10];
      piece_x1 <= next_x[24:10];
      piece_y1 <= next_y[23:10];
      piece_intensity <= intensity;
    end
  end

  assign former_busy = delta_valid || split_valid || running || piece_valid;

endmodule
