// Scanner property made too strong on purpose: a row with one occupied tile must fail it.
module rast_replay_scan_props (
  input logic        clk,
  input logic        load,
  input logic [31:0] load_bits
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (started && load) begin
      assert ($countones(load_bits) >= 2);
    end
  end

endmodule

bind rast_replay rast_replay_scan_props u_scan_props (.*);
