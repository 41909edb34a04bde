// Multi-flop synchronizer for one level entering the clock domain of clk.
module rast_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic level_in,    // driven from another clock domain
  output logic level_out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], level_in};
    end
  end

  assign level_out = stage[STAGES-1];

endmodule
