// Piece-read wait, bound into every rast_replay for the formal runs.
module rast_replay_read_props #(
  parameter int NUM_ENGINES = 4
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic [2:0]                  rotate,
  input logic [NUM_ENGINES-1:0]      walker_req,
  input logic [NUM_ENGINES-1:0]      walker_grant,
  input logic [NUM_ENGINES-1:0][9:0] walker_slot
);

  // The state before the first edge is arbitrary; the wrapper resets it there.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // pointer range, an induction helper
  always_comb begin
    if (started) begin
      assert (rotate <= 3'(NUM_ENGINES - 1));
    end
  end

  // A walker not granted asks again for the same slot, and asks at most
  // NUM_ENGINES - 1 cycles in a row without a grant.
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    logic [3:0] until_first;                 // cycles until the pointer reaches e
    logic       asking;
    logic       held = 1'b0;                 // asked and not granted last cycle
    logic [9:0] held_slot;
    logic [3:0] waited = 4'd0;               // cycles asked in a row without a grant

    assign asking = rst_n && walker_req[e] && !walker_grant[e];
    assign until_first = (e >= rotate) ? 4'(e - rotate) : 4'(NUM_ENGINES + e - rotate);

    always_ff @(posedge clk) begin
      held <= asking;
      held_slot <= walker_slot[e];
      waited <= asking ? waited + 4'd1 : 4'd0;
    end

    always_comb begin
      if (started) begin
        assert (waited <= 4'(NUM_ENGINES - 1));
        // induction helper, the pointer has not yet passed e
        if (waited != 4'd0) begin
          assert (waited + until_first <= 4'(NUM_ENGINES - 1));
        end
        if (held) begin
          assert (walker_req[e] && (walker_slot[e] == held_slot));
        end
      end
    end
  end

endmodule

bind rast_replay rast_replay_read_props #(.NUM_ENGINES(NUM_ENGINES)) u_read_props (.*);
