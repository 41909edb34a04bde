module rast_tile_tb;
  import rast_pkg::*;
  import rast_model_pkg::*;

  // CLOCK
  real period_ns;
  bit clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.70;
    clk = 0;
    forever #(period_ns / 2.0 * 1ns) clk = ~clk;
  end

  // DEVICE UNDER TEST
  logic rst_n;
  logic pc_valid;
  logic pc_last;
  logic [PIECE_W-1:0] pc_piece;
  logic pc_credit;
  logic res_valid;
  logic res_seq;
  logic [2:0] res_row_sel;
  logic res_release;
  logic [ROW_W-1:0] res_row;
  logic scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  rast_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .pc_valid(pc_valid),
    .pc_last(pc_last),
    .pc_piece(pc_piece),
    .pc_credit(pc_credit),
    .res_valid(res_valid),
    .res_seq(res_seq),
    .res_row_sel(res_row_sel),
    .res_release(res_release),
    .res_row(res_row),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RANDOM NUMBERS
  // A generator of its own keeps every run repeatable from +seed alone.
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // TEST SETTINGS
  int cycle;
  int errors;
  string test_name;
  int seed;
  int credit_lag_min;        // cycles before a returned credit is used again
  int credit_lag_max;
  int hold_max;              // cycles a new result is held back before its rows are read
  int row_gap_max;           // idle cycles between row selects
  int withhold_pct;          // cycles in which a piece is not offered although a credit is held

  // EXPECTED RESULTS
  class expected_result;
    int number;
    bit [ROW_W-1:0] rows[8];
    piece_t pieces[$];
  endclass

  rast_tile_model tile_model;
  piece_t tile_pieces[$];
  expected_result expected[$];
  bit [PIECE_W:0] send_queue[$];    // {last, piece}
  int tiles_queued;
  int pieces_queued;

  task automatic add_piece(piece_t p);
    tile_pieces.push_back(p);
  endtask

  task automatic end_tile();
    expected_result result;
    result = new();
    result.number = tiles_queued;
    foreach (tile_pieces[i]) begin
      tile_model.accumulate(tile_pieces[i]);
      send_queue.push_back({i == tile_pieces.size() - 1, pack_piece(tile_pieces[i])});
      result.pieces.push_back(tile_pieces[i]);
      pieces_queued++;
    end
    tile_model.finish();
    for (int row = 0; row < 8; row++)
      result.rows[row] = tile_model.result_row(row);
    expected.push_back(result);
    tiles_queued++;
    tile_pieces.delete();
  endtask

  // ERRORS

  function automatic string piece_text(piece_t p);
    return $sformatf("(x0 %0d, y0 %0d, dx %0d, dy %0d, intensity %0d)", p.x0, p.y0, p.dx, p.dy, p.intensity);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // BENCH STATE
  bit running;
  int credits;
  int credit_ready_at[$];
  int pieces_sent;
  int credits_returned;
  int offer_cycles;
  int offer_sent;
  int starved_cycles;
  int last_progress;

  typedef struct {
    int due;
    int row;
    bit [ROW_W-1:0] data;
    expected_result result;
  } row_check_t;

  row_check_t row_checks[$];
  expected_result current;
  bit have_current;
  bit current_seq;
  bit expected_seq;
  int results_seen;
  int hold_left;
  int gap_left;
  int next_row;
  int release_cycle;
  int stale_after;
  bit stale_seq;
  int reset_start;

  task automatic clear_bench_state();
    send_queue.delete();
    expected.delete();
    row_checks.delete();
    credit_ready_at.delete();
    tile_pieces.delete();
    tile_model.clear();
    credits = PC_CREDITS;
    pieces_sent = 0;
    credits_returned = 0;
    have_current = 0;
    expected_seq = 1;
    results_seen = 0;
    tiles_queued = 0;
    pieces_queued = 0;
    release_cycle = -10;
    stale_after = 0;
    stale_seq = 0;
    current = null;
  endtask

  // CREDITS AND PIECES
  task automatic credit_step();
    int ready;
    if (pc_credit) begin
      credits_returned++;
      if (credits_returned > pieces_sent)
        fail("pc_credit with no piece in the tile");
      credit_ready_at.push_back(cycle + random_range(credit_lag_min, credit_lag_max));
    end
    ready = 0;
    for (int i = credit_ready_at.size() - 1; i >= 0; i--) begin
      if (credit_ready_at[i] <= cycle) begin
        credit_ready_at.delete(i);
        ready++;
      end
    end
    credits += ready;
  endtask

  task automatic send_step();
    bit [PIECE_W:0] item;
    bit offer;
    offer = send_queue.size() > 0 && random_below(100) >= withhold_pct;
    if (send_queue.size() > 0)
      offer_cycles++;
    if (offer && credits == 0)
      starved_cycles++;
    if (offer && credits > 0) begin
      item = send_queue.pop_front();
      pc_valid <= 1;
      pc_last <= item[PIECE_W];
      pc_piece <= item[PIECE_W-1:0];
      credits--;
      pieces_sent++;
      offer_sent++;
      last_progress = cycle;
    end else begin
      pc_valid <= 0;
      pc_last <= next_random() % 2;
      pc_piece <= PIECE_W'({next_random(), next_random()});
    end
  endtask

  // RESULTS
  task automatic check_rows();
    while (row_checks.size() > 0 && row_checks[0].due <= cycle) begin
      if (row_checks[0].due == cycle && res_row !== row_checks[0].data) begin
        fail($sformatf("result %0d row %0d: got %h, expected %h", row_checks[0].result.number, row_checks[0].row,
                       res_row, row_checks[0].data));
        report_pieces(row_checks[0].result);
      end
      void'(row_checks.pop_front());
    end
  endtask

  function automatic void report_pieces(expected_result result);
    if (errors > 20)
      return;
    foreach (result.pieces[i])
      if (i < 24)
        $display("  piece %0d of result %0d: %s", i, result.number, piece_text(result.pieces[i]));
  endfunction

  task automatic select_row(int row, bit check);
    row_check_t entry;
    res_row_sel <= 3'(row);
    if (check) begin
      entry.due = cycle + 3;
      entry.row = row;
      entry.data = current.rows[row];
      entry.result = current;
      row_checks.push_back(entry);
    end
  endtask

  task automatic result_step();
    check_rows();
    res_release <= 0;

    // status of the result register
    if (have_current) begin
      if (!(res_valid && res_seq == current_seq))
        fail($sformatf("result %0d left the result register before its release", current.number));
    end else if (cycle == release_cycle + 1) begin
      if (!(res_valid && res_seq == stale_seq))
        fail("result register freed before the release was sampled");
    end else if (cycle == stale_after) begin
      if (res_valid && res_seq == stale_seq)
        fail("res_valid still high with the released res_seq three cycles after the release");
    end else if (cycle > stale_after && res_valid && res_seq != expected_seq) begin
      fail("res_valid high with a res_seq that was already read");
    end

    // a new result
    if (!have_current && res_valid && res_seq == expected_seq && cycle > release_cycle + 1) begin
      if (expected.size() == 0) begin
        fail("a result with no tile delivered for it");
        expected_seq = !expected_seq;
      end else begin
        current = expected.pop_front();
        current_seq = expected_seq;
        expected_seq = !expected_seq;
        have_current = 1;
        results_seen++;
        last_progress = cycle;
        hold_left = random_range(0, hold_max);
        gap_left = 0;
        next_row = 0;
      end
    end

    // row selects
    if (!have_current) begin
      res_row_sel <= 3'(random_below(8));
    end else if (hold_left > 0 || gap_left > 0) begin
      if (hold_left > 0)
        hold_left--;
      else
        gap_left--;
      select_row(random_below(8), 1);
    end else begin
      select_row(next_row, 1);
      if (next_row == 7) begin
        res_release <= 1;
        have_current = 0;
        release_cycle = cycle;
        stale_after = cycle + 4;
        stale_seq = current_seq;
      end else begin
        next_row++;
        gap_left = random_range(0, row_gap_max);
      end
    end
  endtask

  // CYCLE
  always @(posedge clk) begin
    cycle++;
    if (!running) begin
      pc_valid <= 0;
      pc_last <= 0;
      pc_piece <= '0;
      res_row_sel <= 0;
      res_release <= 0;
      if (!rst_n && cycle >= reset_start + 2) begin
        if (pc_credit !== 0 || res_valid !== 0 || res_seq !== 0)
          fail($sformatf("outputs not cleared in reset: pc_credit %b res_valid %b res_seq %b",
                         pc_credit, res_valid, res_seq));
      end
    end else begin
      credit_step();
      result_step();
      send_step();
    end
  end

  // PIECE GENERATION
  // A tile-relative piece is one that the binner can list for the tile at (1, 1).
  function automatic bit listed(piece_t rel);
    piece_t absolute;
    absolute = rel;
    absolute.x0 = rel.x0 + TILE_UNITS;
    absolute.y0 = rel.y0 + TILE_UNITS;
    for (int i = 0; i < bin_tile_count(absolute); i++)
      if (bin_tile(absolute, i) == TILES_X + 1)
        return 1;
    return 0;
  endfunction

  function automatic int random_start();
    case (random_below(4))
      0: return random_range(-40, 296);
      1: return 32 * random_range(-1, 9) + random_range(-2, 2);
      2: return 256 * random_range(0, 1) + random_range(-3, 3);
      default: return random_range(0, 255);
    endcase
  endfunction

  function automatic int random_delta();
    int picks[10] = '{-32, 32, 0, -1, 1, -31, 31, 16, -16, 0};
    if (random_below(3) == 0)
      return picks[random_below(10)];
    return random_range(-32, 32);
  endfunction

  function automatic int random_intensity();
    int picks[5] = '{0, 1, 255, 128, 254};
    if (random_below(4) == 0)
      return picks[random_below(5)];
    return random_range(0, 255);
  endfunction

  function automatic piece_t random_piece();
    piece_t p;
    do begin
      p.x0 = random_start();
      p.y0 = random_start();
      p.dx = random_delta();
      p.dy = random_delta();
      p.intensity = random_intensity();
    end while (!listed(p));
    return p;
  endfunction

  // Repeats hit one pixel on consecutive pieces, which the accumulate loop must forward.
  task automatic random_tile(int length);
    piece_t p;
    p = random_piece();
    for (int i = 0; i < length; i++) begin
      if (i > 0 && random_below(4) != 0)
        p = random_piece();
      else if (i > 0)
        p.intensity = random_intensity();
      add_piece(p);
    end
    end_tile();
  endtask

  // The eight mirror images of a piece about the tile's centre lines and diagonal.
  function automatic piece_t mirror(piece_t p, int variant);
    piece_t m;
    int swap;
    m = p;
    if (variant[0]) begin
      m.x0 = TILE_UNITS - p.x0;
      m.dx = -p.dx;
    end
    if (variant[1]) begin
      m.y0 = TILE_UNITS - m.y0;
      m.dy = -m.dy;
    end
    if (variant[2]) begin
      swap = m.x0;
      m.x0 = m.y0;
      m.y0 = swap;
      swap = m.dx;
      m.dx = m.dy;
      m.dy = swap;
    end
    return m;
  endfunction

  // DIRECTED CASES
  // x0, y0, dx, dy of tile-relative pieces on pixel edges, tile corners and off-tile pixels
  int directed[39][4] = '{
    '{224, 224, 32, 32},      // ends on the corner of pixel (7, 7)
    '{250, 250, 12, 12},      // through the tile's corner
    '{-6, -6, 12, 12},        // the same piece as the next tile sees it
    '{-20, -20, 30, 30},      // from the diagonal neighbour through the corner
    '{64, 80, 32, 0},         // integer-aligned, one pixel long
    '{96, 80, -32, 0},
    '{64, 0, 0, 32},          // along a column edge
    '{0, 0, 32, 32},          // pixel diagonal from the tile corner
    '{256, 64, -32, 0},       // leaves the next tile backwards
    '{0, 64, 32, 0},
    '{0, 0, 0, 0},            // zero length on pixel and tile corners
    '{32, 32, 0, 0},
    '{255, 255, 0, 0},
    '{100, 100, 0, 0},
    '{31, 0, 0, 0},
    '{-10, 100, 20, 0},       // starts off the tile
    '{250, 100, 20, 0},       // ends off the tile
    '{260, 100, -20, 0},
    '{16, 16, 32, 0},         // one crossing at the middle
    '{30, 20, 10, 20},        // column first
    '{20, 30, 20, 10},        // row first
    '{40, 40, -10, -20},      // backwards, row first
    '{31, 31, 2, 2},          // corner, shortest
    '{33, 33, -2, -2},
    '{1, 1, -2, -2},          // corner at the tile's own corner
    '{255, 1, 2, -2},
    '{0, 100, -1, 0},         // one unit across the tile edge
    '{256, 100, -1, 0},
    '{-1, 100, 1, 0},
    '{100, 0, 0, -32},        // starts on the tile's top edge going up
    '{100, 0, 0, 32},
    '{17, 3, 32, 31},         // longest pieces
    '{240, 240, 32, 32},
    '{240, 8, -32, 32},
    '{5, 250, 32, -32},
    '{31, 63, 1, -32},
    '{127, 128, -32, 1},
    '{-32, 128, 32, 0},       // from the neighbour's pixel up to the tile edge
    '{288, 128, -32, 0}
  };

  task automatic directed_tiles();
    piece_t p;
    int intensities[3] = '{255, 1, 173};
    foreach (directed[i]) begin
      for (int variant = 0; variant < 8; variant++) begin
        p.x0 = directed[i][0];
        p.y0 = directed[i][1];
        p.dx = directed[i][2];
        p.dy = directed[i][3];
        p.intensity = intensities[(i + variant) % 3];
        p = mirror(p, variant);
        if (listed(p)) begin
          add_piece(p);
          end_tile();
        end
      end
    end
  endtask

  // Starts and lengths around every edge, in tiles of 16 pieces.
  task automatic sweep_tiles();
    int starts[13] = '{-32, -1, 0, 1, 31, 32, 33, 128, 224, 255, 256, 257, 288};
    int deltas[9] = '{-32, -31, -13, -1, 0, 1, 13, 31, 32};
    piece_t p;
    foreach (starts[a])
      foreach (deltas[b])
        foreach (starts[c])
          foreach (deltas[d]) begin
            p.x0 = starts[a];
            p.dx = deltas[b];
            p.y0 = starts[c];
            p.dy = deltas[d];
            p.intensity = random_intensity();
            if ((a + b + c + d) % 3 == 0 && listed(p)) begin
              add_piece(p);
              if (tile_pieces.size() == 16)
                end_tile();
            end
          end
    if (tile_pieces.size() > 0)
      end_tile();
  endtask

  // Rule checks on the model itself: fractions add up and a pixel the binner does
  // not list gets fraction 0.
  task automatic check_model_rules();
    piece_t p;
    pixel_t pixel;
    pixel_t path;
    int total;
    bit found;
    for (int i = 0; i < 20000; i++) begin
      p = random_piece();
      total = 0;
      for (int k = 0; k < engine_pixel_count(p); k++) begin
        pixel = engine_pixel(p, k);
        total += pixel.frac;
        found = 0;
        for (int j = 0; j < path_pixel_count(p); j++) begin
          path = path_pixel(p, j);
          found |= path.x == pixel.x && path.y == pixel.y;
        end
        if (!found && pixel.frac != 0)
          fail($sformatf("model gives fraction %0d to an unlisted pixel of %s", pixel.frac, piece_text(p)));
      end
      if (total != FULL_FRACTION)
        fail($sformatf("model fractions add to %0d for %s", total, piece_text(p)));
    end
  endtask

  // SATURATION
  task automatic saturate_tiles();
    piece_t p;
    p.dx = 0;
    p.dy = 0;

    // 65,534, 65,535 and 65,536 at three pixels, runs of one pixel
    for (int pixel = 0; pixel < 3; pixel++) begin
      p.x0 = 32 * pixel + 5;
      p.y0 = 7;
      p.intensity = 255;
      for (int i = 0; i < 256 + int'(pixel > 0); i++)
        add_piece(p);
      p.intensity = (pixel == 0) ? 254 : (pixel == 1) ? 0 : 1;
      add_piece(p);
    end
    end_tile();

    // alternating pixels of one bank and of all four banks, far past the limit
    for (int i = 0; i < 700; i++) begin
      p.x0 = (i % 2 == 0) ? 64 : 128;
      p.y0 = (i % 4 < 2) ? 64 : 128;
      if (i % 7 == 3) begin
        p.x0 = p.x0 + 32;
        p.y0 = p.y0 + 32;
      end
      p.intensity = 255 - (i % 3);
      add_piece(p);
    end
    end_tile();

    // pieces across pixel corners saturate several pixels at once
    for (int i = 0; i < 1100; i++) begin
      p.x0 = 16 + 32 * (i % 3);
      p.y0 = 16;
      p.dx = 32;
      p.dy = 32;
      p.intensity = 255;
      add_piece(p);
    end
    end_tile();

    // a short tile after saturation starts again from 0
    p.x0 = 5;
    p.y0 = 7;
    p.dx = 0;
    p.dy = 0;
    p.intensity = 9;
    add_piece(p);
    end_tile();
    for (int i = 0; i < 20; i++)
      random_tile(random_range(1, 30));
  endtask

  // RUN CONTROL
  // The sequence acts at falling edges, so it never races the cycle process.
  task automatic apply_reset(int length);
    @(negedge clk);
    running = 0;
    rst_n = 0;
    reset_start = cycle;
    repeat (length) @(negedge clk);
  endtask

  // The first piece goes in the first cycle after the reset.
  task automatic release_reset();
    rst_n = 1;
    running = 1;
    last_progress = cycle;
  endtask

  task automatic wait_for_results(int limit);
    int start;
    start = cycle;
    while ((results_seen < tiles_queued || have_current || send_queue.size() > 0) && errors <= 20) begin
      @(negedge clk);
      if (cycle - last_progress > 3000) begin
        fail($sformatf("no progress: %0d of %0d results, %0d of %0d pieces sent, %0d credits held",
                       results_seen, tiles_queued, pieces_sent, pieces_queued, credits));
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("watchdog after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic drain_and_check();
    repeat (30) @(negedge clk);
    if (credits_returned != pieces_sent)
      fail($sformatf("%0d credits returned for %0d pieces", credits_returned, pieces_sent));
    if (results_seen != tiles_queued)
      fail($sformatf("%0d results for %0d tiles", results_seen, tiles_queued));
  endtask

  initial begin
    int phase_pieces;
    int wait_count;
    rst_n = 0;
    running = 0;
    cycle = 0;
    errors = 0;
    reset_start = 0;
    scan_en = 0;
    scan_in = 0;
    pc_valid = 0;
    pc_last = 0;
    pc_piece = '0;
    res_row_sel = 0;
    res_release = 0;
    offer_cycles = 0;
    offer_sent = 0;
    starved_cycles = 0;
    last_progress = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 7);
    credit_lag_min = 1;
    credit_lag_max = 1;
    hold_max = 0;
    row_gap_max = 0;
    withhold_pct = 0;
    tile_model = new();
    clear_bench_state();

    if (model_self_check() != 0)
      fail("model self-check");
    $display("test %s, seed %0d, clock %0.2f ns", test_name, seed, period_ns);

    apply_reset(16);

    case (test_name)
      "workload": begin
        for (int i = 0; i < 240; i++)
          random_tile(random_range(16, 64));
        release_reset();
        wait_for_results(200000);
        drain_and_check();
        $display("FIGURE accept_rate_pct %0.2f", 100.0 * offer_sent / offer_cycles);
        $display("FIGURE cycles %0d", cycle);
        // The engine must take a piece in every cycle that the bench holds a credit and offers one.
        if (offer_sent != offer_cycles)
          fail($sformatf("accepted %0d pieces in %0d offering cycles", offer_sent, offer_cycles));
      end

      "edges": begin
        check_model_rules();
        directed_tiles();
        sweep_tiles();
        release_reset();
        wait_for_results(200000);
        drain_and_check();
      end

      "credits": begin
        credit_lag_min = 0;
        credit_lag_max = random_range(4, 24);
        hold_max = random_range(8, 60);
        row_gap_max = 3;
        withhold_pct = random_range(0, 30);
        $display("credit lag up to %0d, hold up to %0d, withhold %0d%%", credit_lag_max, hold_max, withhold_pct);
        for (int i = 0; i < 160; i++)
          random_tile(random_range(1, 40));
        release_reset();
        wait_for_results(200000);
        drain_and_check();
      end

      "saturate": begin
        saturate_tiles();
        release_reset();
        wait_for_results(200000);
        drain_and_check();
      end

      "tiles": begin
        for (int i = 0; i < 800; i++)
          random_tile(random_range(1, 3));
        release_reset();
        wait_for_results(200000);
        hold_max = 12;
        for (int i = 0; i < 200; i++)
          random_tile(random_range(1, 2));
        wait_for_results(200000);
        drain_and_check();
      end

      "reset": begin
        // resets in mid-list, in mid-read of a result and just after a last piece
        for (int round = 0; round < 3; round++) begin
          hold_max = 20;
          for (int i = 0; i < 40; i++)
            random_tile(random_range(4, 30));
          phase_pieces = pieces_queued;
          release_reset();
          wait_count = 0;
          while (errors <= 20 && wait_count < 20000 &&
                 !(round == 0 && pieces_sent > phase_pieces / 2) &&
                 !(round == 1 && results_seen > 3 && have_current && next_row == 4) &&
                 !(round == 2 && results_seen > 3 && pc_valid && pc_last)) begin
            @(negedge clk);
            wait_count++;
          end
          if (wait_count >= 20000)
            fail($sformatf("reset round %0d never reached its start point", round));
          repeat (random_range(0, 3)) @(negedge clk);
          $display("reset at cycle %0d with %0d of %0d pieces sent and %0d results read", cycle, pieces_sent,
                   phase_pieces, results_seen);
          apply_reset(16);
          clear_bench_state();
        end
        hold_max = 0;
        for (int i = 0; i < 60; i++)
          random_tile(random_range(1, 30));
        release_reset();
        wait_for_results(200000);
        drain_and_check();
      end

      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d tiles, %0d pieces, %0d cycles, %0d cycles without a credit, %0d errors", tiles_queued, pieces_sent,
             cycle, starved_cycles, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2_000_000 * period_ns * 1ns);
    $display("ERROR watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
