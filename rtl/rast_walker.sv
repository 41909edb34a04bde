// List walker that streams one tile's entries to its engine at up to one per cycle.
module rast_walker
  import rast_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // DEALING
  input  logic                     deal,          // a tile was dealt here, its head word follows
  output logic                     accept,        // another tile may be dealt
  output logic                     idle,          // no tile held and no read in flight
  input  logic                     head_valid,
  input  logic [15:0]              head_data,

  // PIECE READS
  output logic                     req,
  output logic [SLOT_W-1:0]        req_slot,
  input  logic                     grant,
  input  logic [1:0][ENTRY_W-1:0]  word,          // both piece ports, two cycles after the read

  // ENGINE
  output logic                     pc_valid,
  output logic                     pc_last,
  output logic [PIECE_W-1:0]       pc_piece,
  input  logic                     pc_credit
);

  logic [1:0]        held;                        // tiles dealt and not finished
  logic              active;
  logic              pending_valid;
  logic [15:0]       pending_head;
  logic [1:0]        queue_count;                 // known slots not yet read
  logic [SLOT_W-1:0] queue_0;
  logic [SLOT_W-1:0] queue_1;
  logic [1:0]        known;                       // entries known and not yet returned
  logic [1:0]        flight_valid;                // [0] read last cycle, [1] returns now
  logic [1:0]        flight_port;
  logic              credit_in;
  logic [3:0]        credits;

  // RETURNED WORD
  logic [ENTRY_W-1:0] returned;
  logic               ret;
  logic               link_valid;
  logic               link2_valid;
  logic [SLOT_W-1:0]  link;
  logic [SLOT_W-1:0]  link2;
  logic               ahead;
  logic               finish;

  assign ret = flight_valid[1];
  assign returned = word[flight_port[1]];
  assign link_valid = returned[E_LINK_VALID];
  assign link2_valid = returned[E_LINK2_VALID];
  assign link = returned[E_LINK_LSB +: SLOT_W];
  assign link2 = returned[E_LINK2_LSB +: SLOT_W];
  assign ahead = known[1];
  assign finish = ret && !link_valid;

  // TILE START
  logic              start;
  logic [15:0]       start_head;
  logic [SLOT_W-1:0] start_slot;
  logic [5:0]        start_distance;

  assign start = (!active || finish) && (pending_valid || head_valid);
  assign start_head = pending_valid ? pending_head : head_data;
  assign start_slot = start_head[SLOT_W-1:0];
  assign start_distance = start_head[HEAD_DIST_LSB +: HEAD_DIST_W];

  // NEWLY KNOWN SLOTS
  // With the next entry already known, a word adds only its second link;
  // otherwise it adds its link and, when valid, its second link.
  logic [1:0]        new_count;
  logic [SLOT_W-1:0] new_0;
  logic [SLOT_W-1:0] new_1;

  always_comb begin
    new_count = 2'd0;
    new_0 = link;
    new_1 = link2;
    if (start) begin
      new_count = (start_distance != 6'd0) ? 2'd2 : 2'd1;
      new_0 = start_slot;
      new_1 = start_slot - SLOT_W'(start_distance);
    end else if (ret && ahead) begin
      new_count = {1'b0, link2_valid};
      new_0 = link2;
    end else if (ret) begin
      new_count = link_valid ? (link2_valid ? 2'd2 : 2'd1) : 2'd0;
    end
  end

  // SLOTS IN LIST ORDER
  logic [1:0]        list_count;
  logic [SLOT_W-1:0] list_0;
  logic [SLOT_W-1:0] list_1;

  always_comb begin
    case (queue_count)
      2'd0: begin
        list_count = new_count;
        list_0 = new_0;
        list_1 = new_1;
      end
      2'd1: begin
        list_count = 2'd1 + new_count;
        list_0 = queue_0;
        list_1 = new_0;
      end
      default: begin
        list_count = 2'd2;
        list_0 = queue_0;
        list_1 = queue_1;
      end
    endcase
  end

  // READ REQUEST
  logic issue;

  assign req = (list_count != 2'd0) && (credits != 4'd0);
  assign req_slot = list_0;
  assign issue = req && grant;

  // WALK STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
      active <= 1'b0;
      pending_valid <= 1'b0;
      queue_count <= 2'd0;
      known <= 2'd0;
      flight_valid <= 2'b00;
      credit_in <= 1'b0;
      credits <= 4'(PC_CREDITS);
    end else begin
      held <= held + {1'b0, deal} - {1'b0, finish};

      if (start) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end

      if (head_valid && !(start && !pending_valid)) begin
        pending_valid <= 1'b1;
      end else if (start) begin
        pending_valid <= 1'b0;
      end

      queue_count <= list_count - {1'b0, issue};
      known <= known - {1'b0, ret} + new_count;
      flight_valid <= {flight_valid[0], issue};
      credit_in <= pc_credit;
      credits <= credits + {3'd0, credit_in} - {3'd0, issue};
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && !(start && !pending_valid)) begin
      pending_head <= head_data;
    end
    queue_0 <= issue ? list_1 : list_0;
    queue_1 <= list_1;
    flight_port <= {flight_port[0], list_0[0]};
  end

  // ENGINE OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_valid <= 1'b0;
      pc_last <= 1'b0;
    end else begin
      pc_valid <= ret;
      pc_last <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (ret) begin
      pc_piece <= returned[PIECE_W-1:0];
    end
  end

  assign accept = !held[1];
  assign idle = (held == 2'd0);

endmodule
