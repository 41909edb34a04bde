// Result capture beside one tile, narrowing each row to 8-bit coverage for the merge.
module rast_capture
  import rast_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // TILE RESULT PORT
  input  logic              res_valid,
  input  logic              res_seq,
  input  logic [ROW_W-1:0]  res_row,
  output logic [2:0]        res_row_sel,
  output logic              res_release,

  // MERGE
  input  logic              start,            // rows 0 to 7 are selected in the next 8 cycles
  input  logic [3:0]        cov_shift,
  output logic              ready,            // a result not yet taken is held
  output logic [63:0]       q_row             // row selected four cycles earlier
);

  // INPUT FLOPS
  logic             valid_in;
  logic             seq_in;
  logic [ROW_W-1:0] row_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      seq_in <= 1'b0;
    end else begin
      valid_in <= res_valid;
      seq_in <= res_seq;
    end
  end

  always_ff @(posedge clk) begin
    row_in <= res_row;
  end

  // RESULT SEQUENCE
  // The tile toggles res_seq with every new result, starting from 0, so the first result
  // carries 1. A released result still shows the old value for a few cycles.
  logic expected_seq;
  logic active;

  assign ready = valid_in && (seq_in == expected_seq);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_seq <= 1'b1;
      active <= 1'b0;
      res_row_sel <= 3'd0;
      res_release <= 1'b0;
    end else begin
      if (start) begin
        expected_seq <= !expected_seq;
        active <= 1'b1;
        res_row_sel <= 3'd0;
      end else if (active) begin
        if (res_row_sel == 3'd7) begin
          active <= 1'b0;
        end else begin
          res_row_sel <= res_row_sel + 3'd1;
        end
      end
      res_release <= active && !start && (res_row_sel == 3'd6);
    end
  end

  // NARROWING
  // q = min(255, c >> cov_shift) per pixel.
  always_ff @(posedge clk) begin
    for (int x = 0; x < 8; x++) begin
      logic [ACC_W-1:0] shifted;
      shifted = row_in[x*ACC_W +: ACC_W] >> cov_shift;
      q_row[x*8 +: 8] <= (shifted[ACC_W-1:8] != '0) ? 8'hFF : shifted[7:0];
    end
  end

endmodule
