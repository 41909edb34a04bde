package rast_model_pkg;

  // TYPES
  typedef struct packed {
    int x0;
    int y0;
    int dx;
    int dy;
    int intensity;
  } piece_t;

  // Icarus takes no queue of structs, so piece lists are queues of this word.
  typedef bit [$bits(piece_t)-1:0] piece_word_t;

  typedef struct packed {
    int x;
    int y;
    int frac;
  } pixel_t;

  // SIZES
  localparam int PIXEL_UNITS = 32;
  localparam int TILE_UNITS = 256;
  localparam int TILE_PIXELS = 8;
  localparam int TILES_X = 32;
  localparam int TILES_Y = 16;
  localparam int NUM_TILES = 512;
  localparam int SCREEN_W = 256;
  localparam int SCREEN_H = 128;
  localparam int FULL_FRACTION = 1024;
  localparam int MAX_SUBDIVISION = 10;
  localparam int ACC_MAX = 65535;
  localparam int PIXEL_MAX = 255;
  localparam int BATCH_SLOTS = 1024;
  localparam int DECAY_SHIFT_RESET = 3;
  localparam int COV_SHIFT_RESET = 4;

  // ARITHMETIC
  function automatic int iabs(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int imin(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int imax(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int sign_extend(int value, int width);
    int field;
    field = value & ((1 << width) - 1);
    if (field >= (1 << (width - 1)))
      field = field - (1 << width);
    return field;
  endfunction

  // PIXEL RULE
  // The start cell is the one holding the open interior just after the start point.
  function automatic int start_cell(int v0, int d);
    if (d >= 0)
      return v0 >>> 5;
    return (v0 - 1) >>> 5;
  endfunction

  function automatic int crossing_at(int v0, int d);
    int low;
    low = (d < 0) ? v0 + d : v0;
    return ((low >>> 5) + 1) * PIXEL_UNITS;
  endfunction

  function automatic bit has_crossing(int v0, int d);
    int high;
    high = (d < 0) ? v0 : v0 + d;
    return crossing_at(v0, d) < high;
  endfunction

  function automatic int step_sign(int d);
    return (d < 0) ? -1 : 1;
  endfunction

  // Exact order of two crossings: -1 column first, 1 row first, 0 through the corner.
  function automatic int crossing_order(piece_t p);
    int a;
    int b;
    a = iabs(crossing_at(p.x0, p.dx) - p.x0) * iabs(p.dy);
    b = iabs(crossing_at(p.y0, p.dy) - p.y0) * iabs(p.dx);
    if (a < b)
      return -1;
    if (a > b)
      return 1;
    return 0;
  endfunction

  // BINNER PIXELS
  function automatic int path_pixel_count(piece_t p);
    bit cross_x;
    bit cross_y;
    cross_x = has_crossing(p.x0, p.dx);
    cross_y = has_crossing(p.y0, p.dy);
    if (cross_x && cross_y)
      return (crossing_order(p) == 0) ? 2 : 3;
    return 1 + int'(cross_x) + int'(cross_y);
  endfunction

  function automatic pixel_t path_pixel(piece_t p, int index);
    pixel_t pixel;
    bit cross_x;
    bit cross_y;
    int order;
    cross_x = has_crossing(p.x0, p.dx);
    cross_y = has_crossing(p.y0, p.dy);
    pixel.x = start_cell(p.x0, p.dx);
    pixel.y = start_cell(p.y0, p.dy);
    pixel.frac = 0;
    if (index == 0)
      return pixel;

    if (cross_x && cross_y) begin
      order = crossing_order(p);
      if (index == 2 || order == 0) begin
        pixel.x = pixel.x + step_sign(p.dx);
        pixel.y = pixel.y + step_sign(p.dy);
      end else if (order < 0) begin
        pixel.x = pixel.x + step_sign(p.dx);
      end else begin
        pixel.y = pixel.y + step_sign(p.dy);
      end
    end else if (cross_x) begin
      pixel.x = pixel.x + step_sign(p.dx);
    end else begin
      pixel.y = pixel.y + step_sign(p.dy);
    end
    return pixel;
  endfunction

  // ENGINE PIXELS AND FRACTIONS
  function automatic int crossing_param(int v0, int d);
    return (FULL_FRACTION * iabs(crossing_at(v0, d) - v0)) / iabs(d);
  endfunction

  function automatic int engine_pixel_count(piece_t p);
    return 1 + int'(has_crossing(p.x0, p.dx)) + int'(has_crossing(p.y0, p.dy));
  endfunction

  // With two crossings the column is taken first when tx <= ty (truncated values),
  // so a corner crossing carries a middle pixel with fraction 0.
  function automatic pixel_t engine_pixel(piece_t p, int index);
    pixel_t pixel;
    bit cross_x;
    bit cross_y;
    int tx;
    int ty;
    int first;
    int second;
    bit x_first;
    cross_x = has_crossing(p.x0, p.dx);
    cross_y = has_crossing(p.y0, p.dy);
    pixel.x = start_cell(p.x0, p.dx);
    pixel.y = start_cell(p.y0, p.dy);
    pixel.frac = FULL_FRACTION;
    if (!cross_x && !cross_y)
      return pixel;

    tx = cross_x ? crossing_param(p.x0, p.dx) : FULL_FRACTION;
    ty = cross_y ? crossing_param(p.y0, p.dy) : FULL_FRACTION;
    x_first = cross_x && (!cross_y || tx <= ty);
    first = x_first ? tx : ty;
    second = x_first ? ty : tx;

    if (index == 0) begin
      pixel.frac = first;
    end else if (index == 1) begin
      if (x_first)
        pixel.x = pixel.x + step_sign(p.dx);
      else
        pixel.y = pixel.y + step_sign(p.dy);
      pixel.frac = (cross_x && cross_y) ? second - first : FULL_FRACTION - first;
    end else begin
      pixel.x = pixel.x + step_sign(p.dx);
      pixel.y = pixel.y + step_sign(p.dy);
      pixel.frac = FULL_FRACTION - second;
    end
    return pixel;
  endfunction

  function automatic int weight(int frac, int intensity);
    return (frac * intensity + 512) >> 10;
  endfunction

  // BINNER TILES
  function automatic bit on_screen(int x, int y);
    return x >= 0 && x < SCREEN_W && y >= 0 && y < SCREEN_H;
  endfunction

  function automatic int pixel_tile(int x, int y);
    return (y >>> 3) * TILES_X + (x >>> 3);
  endfunction

  // Tile of the index-th entry of a piece, -1 past the last one.
  function automatic int bin_tile(piece_t p, int index);
    pixel_t pixel;
    int found;
    int tile;
    int previous;
    found = 0;
    previous = -1;
    for (int i = 0; i < path_pixel_count(p); i++) begin
      pixel = path_pixel(p, i);
      if (on_screen(pixel.x, pixel.y)) begin
        tile = pixel_tile(pixel.x, pixel.y);
        if (tile != previous) begin
          if (found == index)
            return tile;
          found++;
          previous = tile;
        end
      end
    end
    return -1;
  endfunction

  function automatic int bin_tile_count(piece_t p);
    int count;
    count = 0;
    while (bin_tile(p, count) >= 0)
      count++;
    return count;
  endfunction

  function automatic piece_t relative_piece(piece_t p, int tile);
    piece_t rel;
    rel = p;
    rel.x0 = p.x0 - TILE_UNITS * (tile % TILES_X);
    rel.y0 = p.y0 - TILE_UNITS * (tile / TILES_X);
    return rel;
  endfunction

  // SEGMENT FORMER
  function automatic int segment_shift(int sx0, int sy0, int sx1, int sy1);
    int longest;
    int shift;
    longest = imax(iabs(sx1 - sx0), iabs(sy1 - sy0));
    shift = 0;
    while (shift < MAX_SUBDIVISION && longest > (PIXEL_UNITS << shift))
      shift++;
    return shift;
  endfunction

  function automatic int segment_piece_count(int sx0, int sy0, int sx1, int sy1);
    return 1 << segment_shift(sx0, sy0, sx1, sy1);
  endfunction

  function automatic piece_t segment_piece(int sx0, int sy0, int sx1, int sy1, int intensity, int index);
    piece_t p;
    int shift;
    int x_end;
    int y_end;
    shift = segment_shift(sx0, sy0, sx1, sy1);
    p.x0 = sx0 + ((index * (sx1 - sx0)) >>> shift);
    p.y0 = sy0 + ((index * (sy1 - sy0)) >>> shift);
    x_end = sx0 + (((index + 1) * (sx1 - sx0)) >>> shift);
    y_end = sy0 + (((index + 1) * (sy1 - sy0)) >>> shift);
    p.dx = x_end - p.x0;
    p.dy = y_end - p.y0;
    p.intensity = intensity;
    return p;
  endfunction

  // PIECE FIELDS
  function automatic bit [41:0] pack_piece(piece_t p);
    bit [41:0] word;
    word[9:0] = p.x0[9:0];
    word[19:10] = p.y0[9:0];
    word[26:20] = p.dx[6:0];
    word[33:27] = p.dy[6:0];
    word[41:34] = p.intensity[7:0];
    return word;
  endfunction

  function automatic piece_t unpack_piece(bit [41:0] word);
    piece_t p;
    p.x0 = sign_extend(int'(word[9:0]), 10);
    p.y0 = sign_extend(int'(word[19:10]), 10);
    p.dx = sign_extend(int'(word[26:20]), 7);
    p.dy = sign_extend(int'(word[33:27]), 7);
    p.intensity = int'(word[41:34]);
    return p;
  endfunction

  // LIST FORMS
  // Every piece is returned, also those off the screen, which bin to no tile.
  task automatic form_segment(input int sx0, input int sy0, input int sx1, input int sy1, input int intensity,
                              output piece_word_t pieces[$]);
    pieces.delete();
    for (int i = 0; i < segment_piece_count(sx0, sy0, sx1, sy1); i++)
      pieces.push_back(segment_piece(sx0, sy0, sx1, sy1, intensity, i));
  endtask

  task automatic piece_pixels(input piece_t p, output int px[$], output int py[$], output int frac[$]);
    pixel_t pixel;
    px.delete();
    py.delete();
    frac.delete();
    for (int i = 0; i < engine_pixel_count(p); i++) begin
      pixel = engine_pixel(p, i);
      px.push_back(pixel.x);
      py.push_back(pixel.y);
      frac.push_back(pixel.frac);
    end
  endtask

  task automatic bin_piece(input piece_t p, output int tiles[$], output piece_word_t rel[$]);
    tiles.delete();
    rel.delete();
    for (int i = 0; i < bin_tile_count(p); i++) begin
      tiles.push_back(bin_tile(p, i));
      rel.push_back(relative_piece(p, bin_tile(p, i)));
    end
  endtask

  // INSTANCE STORAGE
  // Icarus cannot index an array member of a class, so every model instance keeps its
  // arrays here, in the slot that its constructor takes.
  localparam int MAX_TILE_MODELS = 16;
  localparam int MAX_MODELS = 4;
  int tile_acc[MAX_TILE_MODELS][64];
  int tile_result[MAX_TILE_MODELS][64];
  int tile_models_made = 0;
  int model_image[MAX_MODELS][NUM_TILES * 64];
  int model_coverage[MAX_MODELS][NUM_TILES * 64];
  int models_made = 0;

  // TILE ENGINE
  class rast_tile_model;
    int slot;

    function new();
      if (tile_models_made >= MAX_TILE_MODELS)
        $fatal(1, "rast_tile_model: more than %0d instances", MAX_TILE_MODELS);
      slot = tile_models_made;
      tile_models_made++;
      clear();
      for (int i = 0; i < 64; i++)
        tile_result[slot][i] = 0;
    endfunction

    function void clear();
      for (int i = 0; i < 64; i++)
        tile_acc[slot][i] = 0;
    endfunction

    function void accumulate(piece_t rel_piece);
      pixel_t pixel;
      int index;
      for (int i = 0; i < engine_pixel_count(rel_piece); i++) begin
        pixel = engine_pixel(rel_piece, i);
        if (pixel.x >= 0 && pixel.x < TILE_PIXELS && pixel.y >= 0 && pixel.y < TILE_PIXELS) begin
          index = pixel.y * TILE_PIXELS + pixel.x;
          tile_acc[slot][index] = imin(ACC_MAX, tile_acc[slot][index] + weight(pixel.frac, rel_piece.intensity));
        end
      end
    endfunction

    function int acc(int index);
      return tile_acc[slot][index];
    endfunction

    // Ends the tile: the result takes the accumulator, which starts again from 0.
    function void finish();
      for (int i = 0; i < 64; i++)
        tile_result[slot][i] = tile_acc[slot][i];
      clear();
    endfunction

    function int result(int index);
      return tile_result[slot][index];
    endfunction

    function bit [127:0] result_row(int row);
      bit [127:0] word;
      int value;
      for (int x = 0; x < TILE_PIXELS; x++) begin
        value = tile_result[slot][row * TILE_PIXELS + x];
        word[16 * x +: 16] = value[15:0];
      end
      return word;
    endfunction
  endclass

  // WHOLE BLOCK
  class rast_model;
    int merges;
    int entries_binned;
    int decay_shift;
    int cov_shift;
    int batch_entries;
    bit have_start;
    int start_x;
    int start_y;
    int slot;

    function new();
      if (models_made >= MAX_MODELS)
        $fatal(1, "rast_model: more than %0d instances", MAX_MODELS);
      slot = models_made;
      models_made++;
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < NUM_TILES * 64; i++) begin
        model_image[slot][i] = 0;
        model_coverage[slot][i] = 0;
      end
      merges = 0;
      entries_binned = 0;
      batch_entries = 0;
      decay_shift = DECAY_SHIFT_RESET;
      cov_shift = COV_SHIFT_RESET;
      have_start = 0;
      start_x = 0;
      start_y = 0;
    endfunction

    function void set_decay_shift(int shift);
      decay_shift = shift & 7;
    endfunction

    function void set_cov_shift(int shift);
      cov_shift = shift & 15;
    endfunction

    function int pending_entries();
      return batch_entries;
    endfunction

    function void add_entry(int tile, piece_t rel_piece);
      pixel_t pixel;
      int index;
      for (int i = 0; i < engine_pixel_count(rel_piece); i++) begin
        pixel = engine_pixel(rel_piece, i);
        if (pixel.x >= 0 && pixel.x < TILE_PIXELS && pixel.y >= 0 && pixel.y < TILE_PIXELS) begin
          index = tile * 64 + pixel.y * TILE_PIXELS + pixel.x;
          model_coverage[slot][index] = imin(ACC_MAX, model_coverage[slot][index] + weight(pixel.frac, rel_piece.intensity));
        end
      end
    endfunction

    function void add_piece(piece_t p);
      int count;
      count = bin_tile_count(p);
      if (count == 0)
        return;
      if (batch_entries + count > BATCH_SLOTS)
        flush();
      for (int i = 0; i < count; i++)
        add_entry(bin_tile(p, i), relative_piece(p, bin_tile(p, i)));
      batch_entries = batch_entries + count;
      entries_binned = entries_binned + count;
    endfunction

    function void push_sample(int x, int y, int intensity, bit blank);
      int sx;
      int sy;
      sx = sign_extend(x, 15);
      sy = sign_extend(y, 14);
      if (have_start && !blank) begin
        for (int i = 0; i < segment_piece_count(start_x, start_y, sx, sy); i++)
          add_piece(segment_piece(start_x, start_y, sx, sy, intensity & 255, i));
      end
      have_start = 1;
      start_x = sx;
      start_y = sy;
    endfunction

    // Closes the open batch, empty or not, and merges it.
    function void flush();
      int p;
      int q;
      for (int i = 0; i < NUM_TILES * 64; i++) begin
        p = model_image[slot][i];
        q = imin(PIXEL_MAX, model_coverage[slot][i] >> cov_shift);
        model_image[slot][i] = imin(PIXEL_MAX, p - ((p + (1 << decay_shift) - 1) >> decay_shift) + q);
        model_coverage[slot][i] = 0;
      end
      batch_entries = 0;
      merges++;
    endfunction

    function int coverage(int tile, int index);
      return model_coverage[slot][tile * 64 + index];
    endfunction

    function int pixel(int x, int y);
      return model_image[slot][pixel_tile(x, y) * 64 + (y & 7) * TILE_PIXELS + (x & 7)];
    endfunction

    function bit [63:0] read_row(int tile, int row);
      bit [63:0] word;
      int value;
      for (int x = 0; x < TILE_PIXELS; x++) begin
        value = model_image[slot][tile * 64 + row * TILE_PIXELS + x];
        word[8 * x +: 8] = value[7:0];
      end
      return word;
    endfunction
  endclass

  // SELF CHECK
  function automatic int expect_value(string name, int got, int expected);
    if (got != expected) begin
      $display("model self-check %s: got %0d, expected %0d", name, got, expected);
      return 1;
    end
    return 0;
  endfunction

  function automatic piece_t make_piece(int x0, int y0, int dx, int dy, int intensity);
    piece_t p;
    p.x0 = x0;
    p.y0 = y0;
    p.dx = dx;
    p.dy = dy;
    p.intensity = intensity;
    return p;
  endfunction

  function automatic int expect_pixel(string name, piece_t p, int index, int x, int y, int frac);
    pixel_t pixel;
    int errors;
    pixel = engine_pixel(p, index);
    errors = expect_value({name, " x"}, pixel.x, x);
    errors += expect_value({name, " y"}, pixel.y, y);
    errors += expect_value({name, " fraction"}, pixel.frac, frac);
    return errors;
  endfunction

  // Hand-worked cases. Returns the number of mismatches.
  function automatic int model_self_check();
    int errors;
    piece_t p;
    piece_t rel;
    pixel_t pixel;
    rast_tile_model tile_model;
    rast_model model;
    int value;
    int steps;
    errors = 0;

    // piece ending on a pixel corner, (7,7) to (8,8) pixels
    p = make_piece(224, 224, 32, 32, 255);
    errors += expect_value("corner end pixels", engine_pixel_count(p), 1);
    errors += expect_pixel("corner end", p, 0, 7, 7, 1024);
    errors += expect_value("corner end tiles", bin_tile_count(p), 1);
    errors += expect_value("corner end tile", bin_tile(p, 0), 0);
    errors += expect_value("corner end weight", weight(1024, 255), 255);

    // through the corner of tiles 0, 1, 32 and 33
    p = make_piece(250, 250, 12, 12, 255);
    errors += expect_value("tile corner path", path_pixel_count(p), 2);
    pixel = path_pixel(p, 1);
    errors += expect_value("tile corner path x", pixel.x, 8);
    errors += expect_value("tile corner path y", pixel.y, 8);
    errors += expect_value("tile corner tiles", bin_tile_count(p), 2);
    errors += expect_value("tile corner first", bin_tile(p, 0), 0);
    errors += expect_value("tile corner second", bin_tile(p, 1), 33);
    rel = relative_piece(p, 33);
    errors += expect_value("tile corner rel x0", rel.x0, -6);
    errors += expect_value("tile corner rel y0", rel.y0, -6);
    errors += expect_pixel("tile corner 0", rel, 0, -1, -1, 512);
    errors += expect_pixel("tile corner 1", rel, 1, 0, -1, 0);
    errors += expect_pixel("tile corner 2", rel, 2, 0, 0, 512);
    tile_model = new();
    tile_model.accumulate(rel);
    tile_model.finish();
    errors += expect_value("tile corner acc 0", tile_model.result(0), 128);
    errors += expect_value("tile corner acc 1", tile_model.result(1), 0);
    errors += expect_value("tile corner acc 8", tile_model.result(8), 0);
    tile_model.accumulate(relative_piece(p, 0));
    tile_model.finish();
    errors += expect_value("tile corner acc 63", tile_model.result(63), 128);

    // integer-aligned pieces
    p = make_piece(64, 80, 32, 0, 100);
    errors += expect_value("aligned pixels", engine_pixel_count(p), 1);
    errors += expect_pixel("aligned", p, 0, 2, 2, 1024);
    p = make_piece(96, 80, -32, 0, 100);
    errors += expect_pixel("aligned back", p, 0, 2, 2, 1024);
    p = make_piece(64, 0, 0, 32, 100);
    errors += expect_value("aligned column pixels", engine_pixel_count(p), 1);
    errors += expect_pixel("aligned column", p, 0, 2, 0, 1024);
    p = make_piece(256, 64, -32, 0, 100);
    errors += expect_value("tile edge back tiles", bin_tile_count(p), 1);
    errors += expect_value("tile edge back tile", bin_tile(p, 0), 0);
    p = make_piece(256, 64, 32, 0, 100);
    errors += expect_value("tile edge tile", bin_tile(p, 0), 1);

    // zero-length pieces
    p = make_piece(100, 100, 0, 0, 77);
    errors += expect_pixel("zero length", p, 0, 3, 3, 1024);
    errors += expect_value("zero length weight", weight(1024, 77), 77);
    p = make_piece(256, 256, 0, 0, 77);
    errors += expect_value("zero length corner tiles", bin_tile_count(p), 1);
    errors += expect_value("zero length corner tile", bin_tile(p, 0), 33);

    // one and two crossings
    p = make_piece(16, 16, 32, 0, 200);
    errors += expect_pixel("one crossing 0", p, 0, 0, 0, 512);
    errors += expect_pixel("one crossing 1", p, 1, 1, 0, 512);
    errors += expect_value("one crossing weight", weight(512, 200), 100);
    p = make_piece(30, 20, 10, 20, 255);
    errors += expect_pixel("column first 0", p, 0, 0, 0, 204);
    errors += expect_pixel("column first 1", p, 1, 1, 0, 410);
    errors += expect_pixel("column first 2", p, 2, 1, 1, 410);
    errors += expect_value("column first weight 0", weight(204, 255), 51);
    errors += expect_value("column first weight 1", weight(410, 255), 102);
    p = make_piece(20, 30, 20, 10, 255);
    errors += expect_pixel("row first 1", p, 1, 0, 1, 410);
    pixel = path_pixel(p, 1);
    errors += expect_value("row first path", pixel.y, 1);
    p = make_piece(40, 40, -10, -20, 255);
    errors += expect_pixel("backward 0", p, 0, 1, 1, 409);
    errors += expect_pixel("backward 1", p, 1, 1, 0, 410);
    errors += expect_pixel("backward 2", p, 2, 0, 0, 205);
    pixel = path_pixel(p, 1);
    errors += expect_value("backward path", pixel.y, 0);
    errors += expect_value("half up", weight(1, 512), 1);
    errors += expect_value("half down", weight(1, 511), 0);

    // segment former
    errors += expect_value("former 100 count", segment_piece_count(0, 0, 100, 0), 4);
    p = segment_piece(0, 0, 100, 0, 9, 3);
    errors += expect_value("former 100 x0", p.x0, 75);
    errors += expect_value("former 100 dx", p.dx, 25);
    errors += expect_value("former 64 count", segment_piece_count(0, 0, 0, 64), 2);
    p = segment_piece(0, 0, -33, 0, 9, 0);
    errors += expect_value("former floor dx", p.dx, -17);
    p = segment_piece(0, 0, -33, 0, 9, 1);
    errors += expect_value("former floor x0", p.x0, -17);
    errors += expect_value("former floor end", p.dx, -16);
    errors += expect_value("former longest", segment_piece_count(-16384, 0, 16383, 0), 1024);
    errors += expect_value("former zero length", segment_piece_count(5, 5, 5, 5), 1);

    // accumulator saturation
    tile_model = new();
    for (int i = 0; i < 256; i++)
      tile_model.accumulate(make_piece(0, 0, 0, 0, 255));
    tile_model.accumulate(make_piece(0, 0, 0, 0, 254));
    for (int i = 0; i < 257; i++)
      tile_model.accumulate(make_piece(32, 0, 0, 0, 255));
    for (int i = 0; i < 258; i++)
      tile_model.accumulate(make_piece(64, 0, 0, 0, 255));
    tile_model.finish();
    errors += expect_value("saturate below", tile_model.result(0), 65534);
    errors += expect_value("saturate exact", tile_model.result(1), 65535);
    errors += expect_value("saturate above", tile_model.result(2), 65535);
    errors += expect_value("finish clears", tile_model.acc(2), 0);

    // decay of a lit pixel to exactly 0 at every shift
    model = new();
    for (int shift = 0; shift < 8; shift++) begin
      model.reset();
      model.set_cov_shift(0);
      model.set_decay_shift(shift);
      model.push_sample(100, 100, 255, 0);
      model.push_sample(100, 100, 255, 0);
      model.flush();
      errors += expect_value("lit pixel", model.pixel(3, 3), 255);
      errors += expect_value("lit row", int'(model.read_row(0, 3) == 64'hFF00_0000), 1);
      steps = 0;
      value = 255;
      while (model.pixel(3, 3) != 0 && steps < 400) begin
        model.flush();
        steps++;
        if (model.pixel(3, 3) >= value)
          errors += expect_value("decay falls", model.pixel(3, 3), value - 1);
        value = model.pixel(3, 3);
      end
      errors += expect_value($sformatf("decay at shift %0d reaches", shift), model.pixel(3, 3), 0);
      if (shift == 0)
        errors += expect_value("decay steps at shift 0", steps, 1);
      if (shift == 1)
        errors += expect_value("decay steps at shift 1", steps, 8);
      if (shift == 7)
        errors += expect_value("decay steps at shift 7", steps, 191);
    end
    model.reset();
    model.set_decay_shift(3);
    model.set_cov_shift(0);
    model.push_sample(100, 100, 255, 0);
    model.push_sample(100, 100, 255, 0);
    model.flush();
    model.flush();
    errors += expect_value("decay at shift 3", model.pixel(3, 3), 223);

    // coverage narrowing
    model.reset();
    for (int i = 0; i < 17; i++)
      model.push_sample(100, 100, 255, 0);
    model.set_cov_shift(5);
    model.flush();
    errors += expect_value("narrow shift 5", model.pixel(3, 3), 127);
    model.set_cov_shift(4);
    model.set_decay_shift(0);
    for (int i = 0; i < 17; i++)
      model.push_sample(100, 100, 255, 0);
    model.flush();
    errors += expect_value("narrow shift 4", model.pixel(3, 3), 255);

    // batch closes
    model.reset();
    model.push_sample(250, 10, 200, 0);
    errors += expect_value("first sample draws nothing", model.pending_entries(), 0);
    for (int i = 0; i < 1024; i++)
      model.push_sample(250, 10, 200, 0);
    errors += expect_value("full batch stays open", model.pending_entries(), 1024);
    errors += expect_value("full batch merges", model.merges, 0);
    model.push_sample(250, 10, 200, 0);
    errors += expect_value("next batch", model.pending_entries(), 1);
    errors += expect_value("next batch merges", model.merges, 1);
    for (int i = 0; i < 1022; i++)
      model.push_sample(250, 10, 200, 0);
    model.push_sample(262, 10, 200, 0);
    errors += expect_value("two entries close", model.pending_entries(), 2);
    errors += expect_value("two entries merges", model.merges, 2);
    errors += expect_value("entries binned", model.entries_binned, 2049);
    model.push_sample(9000, 10, 200, 1);
    model.push_sample(9000, 90, 200, 0);
    errors += expect_value("off screen", model.pending_entries(), 2);
    model.flush();
    model.flush();
    errors += expect_value("empty flush merges", model.merges, 4);
    model.push_sample(-64, 40, 200, 1);
    model.push_sample(64, 40, 200, 0);
    errors += expect_value("clipped entries", model.pending_entries(), 2);

    return errors;
  endfunction

endpackage
