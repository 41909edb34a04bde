// Sample port with pin registers and skid buffer, pairing each sample with the one before.
module rast_sample_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [14:0] smp_x,
  input  logic [13:0] smp_y,
  input  logic [7:0]  smp_intensity,
  input  logic        smp_blank,

  input  logic        sample_hold,     // flush or image sweep in progress

  output logic        seg_valid,
  input  logic        seg_ready,
  output logic [14:0] seg_x0,
  output logic [13:0] seg_y0,
  output logic [14:0] seg_x1,
  output logic [13:0] seg_y1,
  output logic [7:0]  seg_intensity,

  output logic        sample_accept,   // one pulse per accepted sample
  output logic        sample_busy
);

  localparam int DEPTH = 4;
  localparam int SAMPLE_W = 38;

  // PIN REGISTERS
  logic                in_valid;
  logic [SAMPLE_W-1:0] in_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= smp_valid & smp_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_sample <= {smp_blank, smp_intensity, smp_y, smp_x};
  end

  // SKID BUFFER
  logic [SAMPLE_W-1:0] fifo [DEPTH];
  logic [1:0]          write_ptr;
  logic [1:0]          read_ptr;
  logic [2:0]          count;
  logic [SAMPLE_W-1:0] head;
  logic                head_valid;
  logic                pop;

  assign head = fifo[read_ptr];
  assign head_valid = (count != 3'd0);

  always_ff @(posedge clk) begin
    if (in_valid) begin
      fifo[write_ptr] <= in_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'd0, in_valid} - {2'd0, pop};
    end
  end

  // Ready is granted only if the buffer can take this cycle's sample and the
  // one already in the pin register without counting on a pop, which keeps the
  // downstream ready chain out of the smp_ready flop.
  logic [2:0] committed;

  assign committed = count + {2'd0, in_valid} + {2'd0, smp_ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= !sample_hold && (committed < 3'(DEPTH));
    end
  end

  // SEGMENT PAIRING
  logic        start_valid;
  logic [14:0] start_x;
  logic [13:0] start_y;
  logic        draw;

  assign draw = start_valid & ~head[37];
  assign seg_valid = head_valid & draw;
  assign pop = head_valid & (~draw | seg_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else if (pop) begin
      start_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      start_x <= head[14:0];
      start_y <= head[28:15];
    end
  end

  assign seg_x0 = start_x;
  assign seg_y0 = start_y;
  assign seg_x1 = head[14:0];
  assign seg_y1 = head[28:15];
  assign seg_intensity = head[36:29];

  // STATUS
  assign sample_accept = in_valid;
  assign sample_busy = in_valid | head_valid;

endmodule
