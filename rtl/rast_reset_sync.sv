// Brings the reset of another clock domain into the domain of clk.
module rast_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,          // reset of this domain
  input  logic other_rst_n,    // reset of the other domain, synchronous to its own clock
  output logic other_ready     // the other domain is out of reset, as seen from clk
);

  logic [STAGES-1:0] stage;

  // Our own reset also reads as the other domain being in reset, so that after
  // either reset nothing is started until the other side is seen running.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], other_rst_n};
    end
  end

  assign other_ready = stage[STAGES-1];

endmodule
