// Replay of closed batches: head scanner, strict-rotation dealing, list walkers and piece-read arbitration.
module rast_replay
  import rast_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // BATCHES
  input  logic                                  batch_close,
  input  logic                                  close_buf,
  input  logic [NUM_TILES-1:0]                  occ_map_0,
  input  logic [NUM_TILES-1:0]                  occ_map_1,
  output logic [1:0]                            buf_free,
  output logic                                  occ_clear,
  output logic [TILE_W-1:0]                     occ_clear_tile,
  input  logic                                  merge_done,
  output logic                                  replay_busy,

  // PIECE STORE READ SIDE
  output logic                                  sr_valid,
  output logic [TILE_W-1:0]                     sr_tile,
  input  logic [15:0]                           sr_data,
  output logic [1:0]                            pr_valid,
  output logic [1:0][8:0]                       pr_addr,
  input  logic [1:0][ENTRY_W-1:0]               pr_data,

  // OWNER QUEUE AND SCANNER PROGRESS
  output logic                                  own_push,
  output logic [TILE_W-1:0]                     own_tile,
  output logic [2:0]                            own_engine,
  output logic [1:0]                            own_tag,
  input  logic                                  own_pop,
  output logic [1:0]                            scan_tag,
  output logic [TILE_W:0]                       scan_pos,

  // ENGINES
  output logic [NUM_ENGINES-1:0]                pc_valid,
  output logic [NUM_ENGINES-1:0]                pc_last,
  output logic [NUM_ENGINES-1:0][PIECE_W-1:0]   pc_piece,
  input  logic [NUM_ENGINES-1:0]                pc_credit
);

  // Entries the merge side can hold: its head register and a 16-entry store.
  localparam int OWNER_SLOTS = 17;

  // CLOSED BATCHES
  logic [1:0] close_count;
  logic       wait_valid;
  logic       wait_ready;
  logic       wait_buf;
  logic [1:0] wait_tag;
  logic [1:0] outstanding;                        // scans started and not yet merged
  logic       merge_done_in;
  logic       scan_start;
  logic       scan_active;
  logic       scan_buf;
  logic       scan_finish;

  // Batch m waits for merge m - 2, and the map is read from the third cycle after the close.
  assign scan_start = wait_valid && wait_ready && !scan_active && !outstanding[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_count <= 2'd0;
      wait_valid <= 1'b0;
      wait_ready <= 1'b0;
      wait_buf <= 1'b0;
      wait_tag <= 2'd0;
      outstanding <= 2'd0;
      merge_done_in <= 1'b0;
    end else begin
      merge_done_in <= merge_done;
      if (batch_close) begin
        close_count <= close_count + 2'd1;
        wait_valid <= 1'b1;
        wait_ready <= 1'b0;
        wait_buf <= close_buf;
        wait_tag <= close_count;
      end else if (scan_start) begin
        wait_valid <= 1'b0;
      end else if (wait_valid) begin
        wait_ready <= 1'b1;
      end
      outstanding <= outstanding + {1'b0, scan_start} - {1'b0, merge_done_in};
    end
  end

  // ROW SUMMARIES
  logic [15:0] rows_any_0;
  logic [15:0] rows_any_1;
  logic [15:0] rows_start;

  always_comb begin
    for (int r = 0; r < TILES_Y; r++) begin
      rows_any_0[r] = |occ_map_0[r*TILES_X +: TILES_X];
      rows_any_1[r] = |occ_map_1[r*TILES_X +: TILES_X];
    end
  end

  assign rows_start = wait_buf ? rows_any_1 : rows_any_0;

  // HEAD SCANNER
  // The scanner keeps the occupied rows still to visit and the occupied tiles left in the
  // current row, each with its first bit found a cycle ahead.
  logic [15:0]       rows_todo;
  logic              next_row_any;
  logic [3:0]        next_row;
  logic [3:0]        row_cur;
  logic [31:0]       work;
  logic              cand_any;
  logic [4:0]        cand_col;
  logic [1:0]        scan_tag_q;
  logic [TILE_W:0]   scan_pos_q;

  logic [31:0][31:0] map_rows;
  logic [31:0]       load_bits;
  logic              load;
  logic              deal;

  assign map_rows = {occ_map_1, occ_map_0};

  // The next row is fetched a cycle ahead. A loaded row always deals at least once, so the
  // fetch has settled on the new next_row before the following load.
  logic fetch_ready;
  logic start_delayed;

  always_ff @(posedge clk) begin
    load_bits <= map_rows[{scan_buf, next_row}];
  end
  assign load = scan_active && !cand_any && next_row_any && fetch_ready;

  logic [15:0] rows_todo_next;
  logic [31:0] work_next;
  logic [3:0]  row_next;
  logic        next_row_any_next;
  logic [3:0]  next_row_next;
  logic        cand_any_next;
  logic [4:0]  cand_col_next;

  // first occupied tile after a deal and after a row load, both found ahead of the decision
  logic [31:0] work_dealt;
  logic        dealt_any;
  logic [4:0]  dealt_col;
  logic        loaded_any;
  logic [4:0]  loaded_col;

  always_comb begin
    work_dealt = work;
    work_dealt[cand_col] = 1'b0;
    dealt_any = 1'b0;
    dealt_col = 5'd0;
    loaded_any = 1'b0;
    loaded_col = 5'd0;
    for (int c = TILES_X - 1; c >= 0; c--) begin
      if (work_dealt[c]) begin
        dealt_any = 1'b1;
        dealt_col = 5'(c);
      end
      if (load_bits[c]) begin
        loaded_any = 1'b1;
        loaded_col = 5'(c);
      end
    end
  end

  always_comb begin
    rows_todo_next = rows_todo;
    work_next = work;
    row_next = row_cur;
    cand_any_next = cand_any;
    cand_col_next = cand_col;
    if (scan_start) begin
      rows_todo_next = rows_start;
      work_next = '0;
      cand_any_next = 1'b0;
    end else if (load) begin
      rows_todo_next[next_row] = 1'b0;
      work_next = load_bits;
      row_next = next_row;
      cand_any_next = loaded_any;
      cand_col_next = loaded_col;
    end else if (deal) begin
      work_next = work_dealt;
      cand_any_next = dealt_any;
      cand_col_next = dealt_col;
    end

    // The first search of a batch waits a cycle, to keep the map out of this path.
    next_row_any_next = 1'b0;
    next_row_next = 4'd0;
    for (int r = TILES_Y - 1; r >= 0; r--) begin
      if (rows_todo_next[r] && !scan_start) begin
        next_row_any_next = 1'b1;
        next_row_next = 4'(r);
      end
    end
  end

  // DEALING
  logic [2:0]             deal_engine;
  logic [NUM_ENGINES-1:0] walker_accept;
  logic [NUM_ENGINES-1:0] walker_idle;
  logic [4:0]             owner_count;
  logic                   owner_pop_in;

  logic deal_accept;

  always_comb begin
    deal_accept = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (deal_engine == 3'(e)) begin
        deal_accept = walker_accept[e];
      end
    end
  end

  assign deal = scan_active && cand_any && deal_accept && (owner_count < 5'(OWNER_SLOTS));
  assign scan_finish = scan_active && !start_delayed && !cand_any && !next_row_any && (&walker_idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_buf <= 1'b0;
      fetch_ready <= 1'b0;
      start_delayed <= 1'b0;
      rows_todo <= '0;
      next_row_any <= 1'b0;
      cand_any <= 1'b0;
      scan_tag_q <= 2'd3;
      scan_pos_q <= (TILE_W+1)'(NUM_TILES);
      deal_engine <= 3'd0;
      owner_count <= 5'd0;
      owner_pop_in <= 1'b0;
      buf_free <= 2'b11;
    end else begin
      if (scan_start) begin
        scan_active <= 1'b1;
        scan_buf <= wait_buf;
        scan_tag_q <= wait_tag;
      end else if (scan_finish) begin
        scan_active <= 1'b0;
      end

      start_delayed <= scan_start;
      fetch_ready <= !(scan_start || start_delayed || load);
      rows_todo <= rows_todo_next;
      next_row_any <= next_row_any_next;
      cand_any <= cand_any_next;

      if (scan_start) begin
        scan_pos_q <= '0;
      end else if (scan_active) begin
        if (cand_any_next) begin
          scan_pos_q <= {1'b0, row_next, cand_col_next};
        end else if (next_row_any_next) begin
          scan_pos_q <= {1'b0, next_row_next, 5'd0};
        end else begin
          scan_pos_q <= (TILE_W+1)'(NUM_TILES);
        end
      end

      if (deal) begin
        deal_engine <= (deal_engine == 3'(NUM_ENGINES - 1)) ? 3'd0 : deal_engine + 3'd1;
      end

      owner_pop_in <= own_pop;
      owner_count <= owner_count + {4'd0, deal} - {4'd0, owner_pop_in};

      if (batch_close) begin
        buf_free[close_buf] <= 1'b0;
      end
      if (scan_finish) begin
        buf_free[scan_buf] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    work <= work_next;
    row_cur <= row_next;
    next_row <= next_row_next;
    cand_col <= cand_col_next;
  end

  assign scan_tag = scan_tag_q;
  assign scan_pos = scan_pos_q;
  assign replay_busy = scan_active || wait_valid;

  // DEAL OUTPUTS
  logic [TILE_W-1:0] deal_tile;
  logic [2:0]        head_route_valid;
  logic [2:0][2:0]   head_route_engine;

  assign deal_tile = {row_cur, cand_col};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sr_valid <= 1'b0;
      occ_clear <= 1'b0;
      own_push <= 1'b0;
      head_route_valid <= 3'b000;
    end else begin
      sr_valid <= deal;
      occ_clear <= deal;
      own_push <= deal;
      head_route_valid <= {head_route_valid[1:0], deal};
    end
  end

  always_ff @(posedge clk) begin
    if (deal) begin
      sr_tile <= deal_tile;
      occ_clear_tile <= deal_tile;
      own_tile <= deal_tile;
      own_engine <= deal_engine;
      own_tag <= scan_tag_q;
    end
    head_route_engine <= {head_route_engine[1:0], deal_engine};
  end

  // WALKERS
  logic [NUM_ENGINES-1:0]             walker_req;
  logic [NUM_ENGINES-1:0][SLOT_W-1:0] walker_slot;
  logic [NUM_ENGINES-1:0]             walker_grant;
  logic [NUM_ENGINES-1:0]             walker_odd;     // slot in piece SRAM 1
  logic [NUM_ENGINES-1:0][8:0]        walker_addr;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_walker
    rast_walker u_walker (
      .clk        (clk),
      .rst_n      (rst_n),
      .deal       (deal && (deal_engine == 3'(e))),
      .accept     (walker_accept[e]),
      .idle       (walker_idle[e]),
      .head_valid (head_route_valid[2] && (head_route_engine[2] == 3'(e))),
      .head_data  (sr_data),
      .req        (walker_req[e]),
      .req_slot   (walker_slot[e]),
      .grant      (walker_grant[e]),
      .word       (pr_data),
      .pc_valid   (pc_valid[e]),
      .pc_last    (pc_last[e]),
      .pc_piece   (pc_piece[e]),
      .pc_credit  (pc_credit[e])
    );

    assign walker_odd[e] = walker_slot[e][0];
    assign walker_addr[e] = walker_slot[e][SLOT_W-1:1];
  end

  // PIECE READ ARBITRATION
  // Each piece SRAM takes one read per cycle. The first requester at or after a rotating
  // pointer wins, so no walker waits more than NUM_ENGINES - 1 cycles for a port.
  logic [2:0]             rotate;
  logic [NUM_ENGINES-1:0] rotate_mask;
  logic [NUM_ENGINES-1:0] port_grant_0;
  logic [NUM_ENGINES-1:0] port_grant_1;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      rotate_mask[e] = (3'(e) >= rotate);
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_port
    logic [NUM_ENGINES-1:0] requests;
    logic [NUM_ENGINES-1:0] masked;
    logic [NUM_ENGINES-1:0] pick;
    logic [NUM_ENGINES-1:0] grant;
    logic [8:0]             addr;

    always_comb begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        requests[e] = walker_req[e] && (walker_odd[e] == 1'(j));
      end
      masked = requests & rotate_mask;
      pick = (masked != '0) ? masked : requests;
      grant = pick & (~pick + 1'b1);
      addr = '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        addr = addr | ({9{grant[e]}} & walker_addr[e]);
      end
    end

    assign pr_valid[j] = |requests;
    assign pr_addr[j] = addr;
  end

  assign port_grant_0 = g_port[0].grant;
  assign port_grant_1 = g_port[1].grant;
  assign walker_grant = port_grant_0 | port_grant_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= 3'd0;
    end else begin
      rotate <= (rotate == 3'(NUM_ENGINES - 1)) ? 3'd0 : rotate + 3'd1;
    end
  end

endmodule
