// Scanner property, bound into every rast_replay for the formal runs.
module rast_replay_scan_props (
  input logic        clk,
  input logic        load,
  input logic [31:0] load_bits
);

  // The state before the first edge is arbitrary; the wrapper resets it there.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // A loaded row always holds an occupied tile, so loaded_any never decides the load.
  always_comb begin
    if (started && load) begin
      assert (load_bits != '0);
    end
  end

endmodule

bind rast_replay rast_replay_scan_props u_scan_props (.*);
