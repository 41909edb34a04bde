// Pipelined ten-bit truncated quotient of 1024 * numerator / denominator.
module rast_tile_divider (
  input  logic       clk,
  input  logic [4:0] numerator,     // below denominator
  input  logic [5:0] denominator,   // 1 to 32
  output logic [9:0] quotient       // four cycles after the operands
);

  // One restoring step: returns the quotient bit above the new remainder.
  function automatic logic [5:0] divide_step(input logic [4:0] remainder, input logic [5:0] divisor);
    logic [5:0] doubled;
    doubled = {remainder, 1'b0};
    if (doubled >= divisor) begin
      divide_step = {1'b1, 5'(doubled - divisor)};
    end else begin
      divide_step = {1'b0, doubled[4:0]};
    end
  endfunction

  logic [5:0] step_9;
  logic [5:0] step_8;
  logic [5:0] step_7;
  logic [5:0] step_6;
  logic [5:0] step_5;
  logic [5:0] step_4;
  logic [5:0] step_3;
  logic [5:0] step_2;
  logic [5:0] step_1;
  logic       step_0;

  logic [4:0] remainder_1;
  logic [5:0] divisor_1;
  logic [1:0] partial_1;
  logic [4:0] remainder_2;
  logic [5:0] divisor_2;
  logic [4:0] partial_2;
  logic [4:0] remainder_3;
  logic [5:0] divisor_3;
  logic [7:0] partial_3;

  // BITS 9 AND 8
  assign step_9 = divide_step(numerator, denominator);
  assign step_8 = divide_step(step_9[4:0], denominator);

  always_ff @(posedge clk) begin
    remainder_1 <= step_8[4:0];
    divisor_1 <= denominator;
    partial_1 <= {step_9[5], step_8[5]};
  end

  // BITS 7 TO 5
  assign step_7 = divide_step(remainder_1, divisor_1);
  assign step_6 = divide_step(step_7[4:0], divisor_1);
  assign step_5 = divide_step(step_6[4:0], divisor_1);

  always_ff @(posedge clk) begin
    remainder_2 <= step_5[4:0];
    divisor_2 <= divisor_1;
    partial_2 <= {partial_1, step_7[5], step_6[5], step_5[5]};
  end

  // BITS 4 TO 2
  assign step_4 = divide_step(remainder_2, divisor_2);
  assign step_3 = divide_step(step_4[4:0], divisor_2);
  assign step_2 = divide_step(step_3[4:0], divisor_2);

  always_ff @(posedge clk) begin
    remainder_3 <= step_2[4:0];
    divisor_3 <= divisor_2;
    partial_3 <= {partial_2, step_4[5], step_3[5], step_2[5]};
  end

  // BITS 1 AND 0
  assign step_1 = divide_step(remainder_3, divisor_3);
  assign step_0 = {step_1[4:0], 1'b0} >= divisor_3;

  always_ff @(posedge clk) begin
    quotient <= {partial_3, step_1[5], step_0};
  end

endmodule
