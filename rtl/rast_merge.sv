// Merge of a batch into the persistence image, as a wavefront over the eight image banks.
module rast_merge
  import rast_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // CONTROL
  input  logic                                batch_close,
  input  logic [2:0]                          decay_shift,
  input  logic [3:0]                          cov_shift,
  output logic [3:0]                          merge_cov_shift,   // sampled at merge start

  // OWNER QUEUE AND SCANNER PROGRESS
  input  logic                                own_push,
  input  logic [TILE_W-1:0]                   own_tile,
  input  logic [2:0]                          own_engine,
  input  logic [1:0]                          own_tag,
  output logic                                own_pop,
  input  logic [1:0]                          scan_tag,
  input  logic [TILE_W:0]                     scan_pos,

  // CAPTURE UNITS
  input  logic [NUM_ENGINES-1:0]              cap_ready,
  output logic [NUM_ENGINES-1:0]              cap_start,
  input  logic [NUM_ENGINES-1:0][63:0]        cap_q,

  // IMAGE BANKS
  output logic [7:0]                          bank_ren,
  output logic [7:0]                          bank_wen,
  output logic [7:0][8:0]                     bank_addr,
  output logic [7:0][63:0]                    bank_wdata,
  input  logic [7:0][63:0]                    bank_rdata,
  input  logic                                sweep_busy,
  input  logic [TILE_W-1:0]                   sweep_tile,

  // READOUT AND STATUS
  input  logic                                read_hold,
  output logic                                merge_due,
  output logic                                merge_busy,
  output logic                                merge_done,
  output logic                                merge_stall
);

  localparam int OWNER_DEPTH = 16;
  localparam int OWNER_W = TILE_W + 5;
  localparam int WAVE_LAST = 13;

  // BATCHES AND START
  logic [1:0] pending;                         // closed batches not yet started
  logic       busy;
  logic [1:0] tag_cur;
  logic [3:0] cov_cur;
  logic       start;
  logic       done_now;

  assign merge_due = !busy && (pending != 2'd0) && !sweep_busy;
  assign start = merge_due && !read_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'd0;
      busy <= 1'b0;
      tag_cur <= 2'd0;
      merge_done <= 1'b0;
    end else begin
      pending <= pending + {1'b0, batch_close} - {1'b0, start};
      if (start) begin
        busy <= 1'b1;
      end else if (done_now) begin
        busy <= 1'b0;
        tag_cur <= tag_cur + 2'd1;
      end
      merge_done <= done_now;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cov_cur <= cov_shift;
    end
  end

  assign merge_busy = busy;
  assign merge_cov_shift = cov_cur;

  // OWNER QUEUE
  // Entries arrive two edges after the scanner deals them, and scanner progress is delayed by
  // the same two edges, so a tile is never seen as passed before its entry is visible here.
  logic                                push_in;
  logic [OWNER_W-1:0]                  push_entry;
  logic                                head_valid;
  logic [OWNER_W-1:0]                  head_entry;
  logic [OWNER_DEPTH-1:0][OWNER_W-1:0] owner_store;
  logic [3:0]                          write_ptr;
  logic [3:0]                          read_ptr;
  logic [4:0]                          stored;
  logic                                pop;
  logic                                take_store;
  logic                                push_head;
  logic                                push_store;

  assign take_store = pop && (stored != 5'd0);
  assign push_head = push_in && (!head_valid || (pop && (stored == 5'd0)));
  assign push_store = push_in && !push_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_in <= 1'b0;
      head_valid <= 1'b0;
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      stored <= 5'd0;
      own_pop <= 1'b0;
    end else begin
      push_in <= own_push;
      head_valid <= (head_valid && !pop) || take_store || push_head;
      if (push_store) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (take_store) begin
        read_ptr <= read_ptr + 4'd1;
      end
      stored <= stored + {4'd0, push_store} - {4'd0, take_store};
      own_pop <= pop;
    end
  end

  always_ff @(posedge clk) begin
    push_entry <= {own_tag, own_engine, own_tile};
    if (take_store) begin
      head_entry <= owner_store[read_ptr];
    end else if (push_head) begin
      head_entry <= push_entry;
    end
    if (push_store) begin
      owner_store[write_ptr] <= push_entry;
    end
  end

  logic [1:0]        scan_tag_in;
  logic [TILE_W:0]   scan_pos_in;
  logic [1:0]        scan_tag_seen;
  logic [TILE_W:0]   scan_pos_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_tag_in <= 2'd3;
      scan_pos_in <= (TILE_W+1)'(NUM_TILES);
      scan_tag_seen <= 2'd3;
      scan_pos_seen <= (TILE_W+1)'(NUM_TILES);
    end else begin
      scan_tag_in <= scan_tag;
      scan_pos_in <= scan_pos;
      scan_tag_seen <= scan_tag_in;
      scan_pos_seen <= scan_pos_in;
    end
  end

  // LIT BITS
  // A tile is lit when some pixel was nonzero after its last merge write. Tiles leave the
  // wavefront in raster order, so their bits are gathered per row and written a row at a time.
  // The sweep clears the rows, so they need no reset.
  logic [15:0][31:0] lit;
  logic [15:0]       rows_lit;
  logic              lit_final;
  logic              gather_valid;
  logic [3:0]        gather_row;
  logic [31:0]       gather_bits;
  logic              row_write;
  logic [3:0]        row_write_index;
  logic [31:0]       row_write_bits;

  // TILE DECISION
  logic              phase;                    // tiles issue on even cycles of a merge
  logic [TILE_W:0]   tile_cur;
  logic              row_loaded;
  logic [31:0]       lit_row;                  // lit tiles of the row, from tile_cur on
  logic              next_row_any;
  logic [3:0]        next_row;

  logic              at_end;
  logic [1:0]        head_tag;
  logic [2:0]        head_engine;
  logic [TILE_W-1:0] head_tile;
  logic              head_in_batch;
  logic              occupied;
  logic [1:0]        scan_distance;
  logic              passed;
  logic              lit_any;
  logic [4:0]        lit_col;
  logic              lit_here;
  logic [TILE_W:0]   next_lit;
  logic [TILE_W:0]   head_limit;
  logic [TILE_W:0]   scan_limit;
  logic [TILE_W:0]   near_limit;
  logic [TILE_W:0]   target;
  logic              deciding;
  logic              head_ready;
  logic              issue_occupied;
  logic              issue_lit;
  logic              issue;
  logic              skip;
  logic              stall;

  assign at_end = tile_cur[TILE_W];
  assign {head_tag, head_engine, head_tile} = head_entry;
  assign head_in_batch = head_valid && (head_tag == tag_cur);
  assign occupied = head_in_batch && (head_tile == tile_cur[TILE_W-1:0]);
  assign scan_distance = scan_tag_seen - tag_cur;
  assign passed = (scan_distance == 2'd1) || (scan_distance == 2'd2)
               || ((scan_distance == 2'd0) && (scan_pos_seen > tile_cur));

  always_comb begin
    lit_any = 1'b0;
    lit_col = 5'd0;
    for (int c = TILES_X - 1; c >= 0; c--) begin
      if (lit_row[c]) begin
        lit_any = 1'b1;
        lit_col = 5'(c);
      end
    end
  end

  assign lit_here = lit_any && (lit_col == tile_cur[4:0]);

  // A dark tile that the scanner has passed is jumped over, to the nearest of the next lit tile,
  // the next occupied tile and the first tile the scanner has not yet passed.
  always_comb begin
    if (lit_any) begin
      next_lit = {tile_cur[TILE_W:5], lit_col};
    end else if (next_row_any) begin
      next_lit = {1'b0, next_row, 5'd0};
    end else begin
      next_lit = (TILE_W+1)'(NUM_TILES);
    end
    head_limit = head_in_batch ? {1'b0, head_tile} : (TILE_W+1)'(NUM_TILES);
    scan_limit = (scan_distance == 2'd0) ? scan_pos_seen : (TILE_W+1)'(NUM_TILES);
    near_limit = (head_limit < scan_limit) ? head_limit : scan_limit;
    target = (next_lit < near_limit) ? next_lit : near_limit;
  end

  assign deciding = busy && !at_end && row_loaded;
  always_comb begin
    head_ready = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (head_engine == 3'(e)) begin
        head_ready = cap_ready[e];
      end
    end
  end

  assign issue_occupied = deciding && occupied && !phase && head_ready;
  assign issue_lit = deciding && !occupied && passed && lit_here && !phase;
  assign issue = issue_occupied || issue_lit;
  assign skip = deciding && !occupied && passed && !lit_here;
  assign stall = deciding && ((occupied && !head_ready) || (!occupied && !passed));
  assign pop = issue_occupied;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_start
    assign cap_start[e] = issue_occupied && (head_engine == 3'(e));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      tile_cur <= '0;
      row_loaded <= 1'b0;
      merge_stall <= 1'b0;
    end else begin
      phase <= start || (busy && !phase);
      merge_stall <= stall;
      if (start) begin
        tile_cur <= '0;
        row_loaded <= 1'b0;
      end else if (issue) begin
        tile_cur <= tile_cur + 1'b1;
        if (tile_cur[4:0] == 5'd31) begin
          row_loaded <= 1'b0;
        end
      end else if (skip) begin
        tile_cur <= target;
        if (target[TILE_W:5] != tile_cur[TILE_W:5]) begin
          row_loaded <= 1'b0;
        end
      end else if (busy && !at_end && !row_loaded) begin
        row_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && !at_end && !row_loaded) begin
      lit_row <= lit[tile_cur[8:5]];
    end else if (issue) begin
      lit_row[tile_cur[4:0]] <= 1'b0;
    end

    next_row_any <= 1'b0;
    next_row <= 4'd0;
    for (int r = TILES_Y - 1; r >= 0; r--) begin
      if (rows_lit[r] && (4'(r) > tile_cur[8:5])) begin
        next_row_any <= 1'b1;
        next_row <= 4'(r);
      end
    end
  end

  // WAVEFRONT
  // Stage k holds the tile issued k cycles ago. Bank r reads it at stage 3 + r, decays the
  // captured word at stage 5 + r and writes the sum with the coverage at stage 6 + r.
  logic [WAVE_LAST:1]              wave_valid;
  logic [WAVE_LAST-1:1]            wave_occupied;
  logic [WAVE_LAST-1:1][2:0]       wave_engine;
  logic [WAVE_LAST:1][TILE_W-1:0]  wave_tile;
  logic [WAVE_LAST:7]              wave_lit;
  logic [3:0]                      pair_nonzero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wave_valid <= '0;
    end else begin
      wave_valid <= {wave_valid[WAVE_LAST-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    wave_occupied <= {wave_occupied[WAVE_LAST-2:1], issue_occupied};
    wave_engine <= {wave_engine[WAVE_LAST-2:1], head_engine};
    wave_tile <= {wave_tile[WAVE_LAST-1:1], tile_cur[TILE_W-1:0]};
    wave_lit[7] <= pair_nonzero[0];
    for (int k = 8; k <= WAVE_LAST; k++) begin
      wave_lit[k] <= wave_lit[k-1] | pair_nonzero[(k-7)/2];
    end
  end

  assign lit_final = wave_lit[WAVE_LAST] | pair_nonzero[3];

  // LIT ROW GATHERING
  logic leaving;
  logic new_row;

  assign leaving = wave_valid[WAVE_LAST];
  assign new_row = leaving && gather_valid && (wave_tile[WAVE_LAST][8:5] != gather_row);
  assign row_write = sweep_busy ? (sweep_tile[4:0] == 5'd0)
                                : (new_row || (gather_valid && at_end && !leaving && (wave_valid == '0)));
  assign row_write_index = sweep_busy ? sweep_tile[8:5] : gather_row;
  assign row_write_bits = sweep_busy ? 32'd0 : gather_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else if (leaving) begin
      gather_valid <= 1'b1;
    end else if (row_write) begin
      gather_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (leaving) begin
      gather_row <= wave_tile[WAVE_LAST][8:5];
      for (int c = 0; c < TILES_X; c++) begin
        if (wave_tile[WAVE_LAST][4:0] == 5'(c)) begin
          gather_bits[c] <= lit_final;
        end else if (new_row || !gather_valid) begin
          gather_bits[c] <= 1'b0;
        end
      end
    end
    if (row_write) begin
      lit[row_write_index] <= row_write_bits;
      rows_lit[row_write_index] <= (row_write_bits != 32'd0);
    end
  end

  assign done_now = busy && at_end && (wave_valid == '0) && !gather_valid;

  // BANK CONTROL
  for (genvar r = 0; r < 8; r++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ren[r] <= 1'b0;
        bank_wen[r] <= 1'b0;
      end else begin
        bank_ren[r] <= wave_valid[2+r];
        bank_wen[r] <= wave_valid[5+r];
      end
    end

    always_ff @(posedge clk) begin
      bank_addr[r] <= wave_valid[5+r] ? wave_tile[5+r] : wave_tile[2+r];
    end
  end

  // BANK PAIR DATAPATHS
  // Banks 2p and 2p + 1 are one cycle apart and tiles two cycles apart, so the pair uses its
  // decay and add stages on alternate cycles for its two banks. The sum goes straight to the
  // macro data inputs, and only the bank that writes in that cycle takes it.
  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic        second;                        // odd bank of the pair in this cycle
    logic [63:0] pixels;
    logic [63:0] decayed;
    logic [63:0] coverage_next;
    logic [63:0] coverage;
    logic [63:0] sum;
    logic        occupied_here;
    logic [2:0]  engine_here;
    logic [2:0]  decay_pair;
    logic [7:0]  round_mask;

    // Each pair has its own copy of the decay settings and of the bank select, to keep their
    // fanout inside the pair. The keep attribute stops synthesis from merging the equal copies.
    (* keep *)
    always_ff @(posedge clk) begin
      if (start) begin
        decay_pair <= decay_shift;
        round_mask <= ~(8'hFF << decay_shift);
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second <= 1'b0;
      end else begin
        second <= wave_valid[5+2*p];
      end
    end

    assign pixels = second ? bank_rdata[2*p+1] : bank_rdata[2*p];
    assign occupied_here = second ? wave_occupied[6+2*p] : wave_occupied[5+2*p];
    assign engine_here = second ? wave_engine[6+2*p] : wave_engine[5+2*p];

    // decay: p - ceil(p / 2^s)
    always_ff @(posedge clk) begin
      for (int x = 0; x < 8; x++) begin
        logic [7:0] pixel;
        logic       round_up;
        pixel = pixels[x*8 +: 8];
        round_up = (pixel & round_mask) != 8'd0;
        decayed[x*8 +: 8] <= pixel - (pixel >> decay_pair) - {7'd0, round_up};
      end
    end

    always_comb begin
      coverage_next = '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (occupied_here && (engine_here == 3'(e))) begin
          coverage_next = coverage_next | cap_q[e];
        end
      end
    end

    always_ff @(posedge clk) begin
      coverage <= coverage_next;
    end

    // saturating add of the coverage
    always_comb begin
      for (int x = 0; x < 8; x++) begin
        logic [8:0] wide;
        wide = {1'b0, decayed[x*8 +: 8]} + {1'b0, coverage[x*8 +: 8]};
        sum[x*8 +: 8] = wide[8] ? 8'hFF : wide[7:0];
      end
    end

    assign bank_wdata[2*p] = sum;
    assign bank_wdata[2*p+1] = sum;
    // A saturating sum of unsigned pixels is zero exactly when both addends are, so the lit bit
    // does not wait for the adders.
    assign pair_nonzero[p] = (decayed != 64'd0) || (coverage != 64'd0);
  end

endmodule
