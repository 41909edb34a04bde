`timescale 1ns/1ps

module rast_top_tb;
  import rast_model_pkg::*;

  // REGISTER MAP
  localparam int A_CONTROL = 'h00;
  localparam int A_DECAY_SHIFT = 'h01;
  localparam int A_COV_SHIFT = 'h02;
  localparam int A_DECAY_PERIOD = 'h03;
  localparam int A_IDLE_TIMEOUT = 'h04;
  localparam int A_READ_WINDOW = 'h05;
  localparam int A_STATUS = 'h06;
  localparam int A_MERGE_COUNT = 'h07;
  localparam int A_ENTRY_COUNT = 'h08;
  localparam int A_SAMPLE_COUNT = 'h09;
  localparam int A_MERGE_STALL = 'h0A;
  localparam int A_BIN_STALL = 'h0B;
  localparam int A_CONFIG = 'h0C;

  localparam int ST_CLEARING = 0;
  localparam int ST_OPEN = 1;
  localparam int ST_REPLAY = 2;
  localparam int ST_MERGE = 3;
  localparam int ST_IDLE = 4;

  localparam int RESET_CLK_MIN = 16;
  localparam int RESET_REG_MIN = 4;
  localparam int SWEEP_CYCLES = 512;
  localparam int READ_LATENCY = 4;

  // PLUSARGS
  real period_ns = 8.70;
  real reg_period_ns = 20.0;
  int reg_phase_ps = 3100;
  int seed = 1;
  string test_name = "workload";

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reg_phase_ps=%d", reg_phase_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
  end

  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.001;
    #(reg_phase_ps / 1000.0);
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // DUT
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic smp_valid = 1'b0;
  wire smp_ready;
  logic [14:0] smp_x = '0;
  logic [13:0] smp_y = '0;
  logic [7:0] smp_intensity = '0;
  logic smp_blank = 1'b0;
  logic rd_valid = 1'b0;
  wire rd_ready;
  logic [11:0] rd_addr = '0;
  wire rd_rsp_valid;
  wire [63:0] rd_rsp_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic test_mode = 1'b0;

  rast_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_x(smp_x),
    .smp_y(smp_y),
    .smp_intensity(smp_intensity),
    .smp_blank(smp_blank),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_addr(rd_addr),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_data(rd_rsp_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out()
  );

  // ERRORS
  int errors = 0;
  bit checks_on = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
  endfunction

  // CYCLE COUNT AND RESET STATE
  // cycle is the index of the last clk rising edge; at a falling edge a transfer
  // seen on the pins happens at edge cycle + 1.
  longint cycle = 0;
  longint reg_cycle = 0;
  int core_reset_edges = 0;              // rising clk edges in a row with rst_n low
  int port_reset_edges = 0;              // rising reg_clk edges in a row with reg_rst_n low
  longint core_release_edge = -100000;   // first clk edge with rst_n high after a reset
  realtime core_reset_time = 0;          // first clk edge with rst_n low
  longint port_release_edge = -100000;
  longint core_release_reg_cycle = -100000;  // reg_clk edges counted when rst_n was released
  longint reset_quiet_reg_cycle = 0;     // reg_clk edge after which reg_ack may not drop on its own
  bit req_at_edge = 1'b0;
  bit ack_seen_prev = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n && core_reset_edges == 0)
      core_reset_time = $realtime;
    if (!rst_n)
      core_reset_edges++;
    else begin
      if (core_reset_edges > 0) begin
        core_release_edge = cycle;
        core_release_reg_cycle = reg_cycle;
      end
      core_reset_edges = 0;
    end
  end

  always @(posedge reg_clk) begin
    reg_cycle++;
    req_at_edge = reg_req;
    if (!reg_rst_n)
      port_reset_edges++;
    else begin
      if (port_reset_edges > 0)
        port_release_edge = reg_cycle;
      port_reset_edges = 0;
    end
    if (!rst_n || !reg_rst_n)
      reset_quiet_reg_cycle = reg_cycle + 8;
  end

  // PORTS IN RESET
  // The core's ports close within 2 cycles of the first edge that samples rst_n
  // low, stay closed through the image sweep, and open 512 to 520 cycles after
  // the first edge that samples it high. reg_ack falls within 5 reg_clk cycles of
  // that first low edge.
  always @(negedge clk) begin
    if (checks_on) begin
      if (core_reset_edges > 2 && (smp_ready || rd_ready || rd_rsp_valid))
        fail($sformatf("core in reset: smp_ready %0b rd_ready %0b rd_rsp_valid %0b", smp_ready, rd_ready, rd_rsp_valid));
      if (core_reset_edges == 0 && cycle < core_release_edge + SWEEP_CYCLES && (smp_ready || rd_ready))
        fail($sformatf("image sweep: ready %0d cycles after rst_n released (smp_ready %0b rd_ready %0b)",
                       cycle - core_release_edge, smp_ready, rd_ready));
      if (core_reset_edges == 0 && cycle == core_release_edge + SWEEP_CYCLES + 8 && !rd_ready)
        fail("rd_ready still 0 520 cycles after rst_n released");
    end
  end

  always @(negedge reg_clk) begin
    if (checks_on) begin
      if (port_reset_edges > 0 && reg_ack)
        fail("reg_ack high while reg_rst_n is low");
      if (core_reset_edges > 0 && $realtime >= core_reset_time + 5 * reg_period_ns && reg_ack)
        fail("reg_ack high while the core is in reset");
      if (reg_ack && !ack_seen_prev && !req_at_edge)
        fail("reg_ack rose without a request");
      if (!reg_ack && ack_seen_prev && req_at_edge && reg_cycle > reset_quiet_reg_cycle)
        fail("reg_ack fell while reg_req was still high");
    end
    ack_seen_prev = reg_ack;
  end

  // MODEL AND SNAPSHOTS
  // With snapshots on, every image the model reaches after a merge is kept, and a
  // readout response must match one of them, never going back to an older one.
  typedef bit [63:0] image_t [4096];

  rast_model model;
  int model_merges_seen = 0;
  int entry_base = 0;        // model entries when the DUT counters were last zeroed
  int merge_base = 0;
  int sample_base = 0;
  int samples_accepted = 0;
  int close_entries[$];      // entry count (since entry_base) at each model batch close
  bit snap_on = 1'b0;
  image_t snaps[$];
  int snap_floor = 0;

  function automatic void take_snapshot();
    image_t image;
    for (int t = 0; t < 512; t++)
      for (int r = 0; r < 8; r++)
        image[t * 8 + r] = model.read_row(t, r);
    snaps.push_back(image);
  endfunction

  function automatic void note_model_merges();
    if (model.merges != model_merges_seen) begin
      close_entries.push_back(model.entries_binned - model.pending_entries() - entry_base);
      model_merges_seen = model.merges;
      if (snap_on)
        take_snapshot();
    end
  endfunction

  function automatic void model_flush();
    model.flush();
    note_model_merges();
  endfunction

  function automatic void start_snapshots();
    snaps.delete();
    snap_floor = 0;
    snap_on = 1'b1;
    take_snapshot();
  endfunction

  function automatic int expected_entries();
    return model.entries_binned - entry_base;
  endfunction

  function automatic int expected_merges();
    return model.merges - merge_base;
  endfunction

  // SAMPLE DRIVER
  typedef struct {
    int x;
    int y;
    int intensity;
    bit blank;
  } sample_t;

  sample_t sample_queue[$];
  sample_t sample_on_pins;
  bit sample_taken = 1'b0;
  bit drivers_on = 1'b1;
  int sample_gap_pct = 0;
  longint last_accept_cycle = 0;

  // A transfer seen at a falling edge happens at the next rising edge, so the pins
  // change only one falling edge later.
  always @(negedge clk) begin
    if (drivers_on) begin
      if (sample_taken) begin
        smp_valid = 1'b0;
        sample_taken = 1'b0;
      end
      if (!smp_valid && sample_queue.size() > 0 && ($urandom_range(99) >= sample_gap_pct)) begin
        sample_on_pins = sample_queue.pop_front();
        smp_valid = 1'b1;
        smp_x = sample_on_pins.x[14:0];
        smp_y = sample_on_pins.y[13:0];
        smp_intensity = sample_on_pins.intensity[7:0];
        smp_blank = sample_on_pins.blank;
      end
      if (smp_valid && smp_ready && rst_n) begin
        model.push_sample(sample_on_pins.x, sample_on_pins.y, sample_on_pins.intensity, sample_on_pins.blank);
        note_model_merges();
        samples_accepted++;
        last_accept_cycle = cycle + 1;
        sample_taken = 1'b1;
      end
      if (!smp_valid) begin
        smp_x = 15'($urandom);
        smp_y = 14'($urandom);
        smp_intensity = 8'($urandom);
        smp_blank = 1'($urandom);
      end
    end
  end

  task automatic feed(int x, int y, int intensity, bit blank);
    sample_t s;
    s.x = x;
    s.y = y;
    s.intensity = intensity;
    s.blank = blank;
    while (sample_queue.size() >= 6)
      @(negedge clk);
    sample_queue.push_back(s);
  endtask

  task automatic segment(int x0, int y0, int x1, int y1, int intensity);
    feed(x0, y0, 0, 1'b1);
    feed(x1, y1, intensity, 1'b0);
  endtask

  task automatic wait_samples_taken();
    int waited = 0;
    while (sample_queue.size() > 0 || (smp_valid && !sample_taken)) begin
      @(negedge clk);
      waited++;
      if (waited > 200000) begin
        fail("samples not taken within 200000 cycles");
        sample_queue.delete();
        return;
      end
    end
  endtask

  // READOUT DRIVER AND CHECKER
  typedef struct {
    longint due;
    int addr;
  } read_t;

  int read_queue[$];
  int read_on_pins;
  bit read_taken = 1'b0;
  read_t read_expect[$];
  int read_gap_pct = 0;
  bit [63:0] read_data [4096];
  int reads_done = 0;
  int read_errors = 0;
  longint ready_run = 0;
  longint ready_runs[$];

  function automatic void check_response(int addr, bit [63:0] data);
    int j;
    bit found;
    bit [63:0] expected;
    read_data[addr] = data;
    reads_done++;
    if (snap_on) begin
      found = 1'b0;
      for (j = snap_floor; j < snaps.size(); j++) begin
        if (snaps[j][addr] == data) begin
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        read_errors++;
        if (read_errors <= 12)
          fail($sformatf("read tile %0d row %0d: got %h, latest model image %h (no image at or after merge %0d matches)",
                         addr >> 3, addr & 7, data, snaps[snaps.size() - 1][addr], snap_floor));
        else
          errors++;
      end else begin
        while (j > 0) begin
          snaps.pop_front();
          j--;
        end
        snap_floor = 0;
      end
    end else begin
      expected = model.read_row(addr >> 3, addr & 7);
      if (data != expected) begin
        read_errors++;
        if (read_errors <= 12)
          fail($sformatf("read tile %0d row %0d: got %h, model %h", addr >> 3, addr & 7, data, expected));
        else
          errors++;
      end
    end
  endfunction

  // A response due in the cycle of the first reset edge may still appear. Any
  // later one was still due when the reset began, so none may follow.
  always @(negedge clk) begin
    if (core_reset_edges > 0)
      read_expect.delete();
    if (checks_on && core_reset_edges >= 2 && rd_rsp_valid)
      fail($sformatf("rd_rsp_valid %0d cycles after the first edge of a core reset", core_reset_edges - 1));
    if (!checks_on || core_reset_edges > 0) begin
      read_expect.delete();
    end else if (rd_rsp_valid) begin
      if (read_expect.size() == 0 || read_expect[0].due != cycle)
        fail($sformatf("rd_rsp_valid without a request due (next due %0d, now %0d)",
                       read_expect.size() > 0 ? read_expect[0].due : -1, cycle));
      else begin
        check_response(read_expect[0].addr, rd_rsp_data);
        void'(read_expect.pop_front());
      end
    end else if (read_expect.size() > 0 && read_expect[0].due == cycle) begin
      fail($sformatf("no response for read of address %h transferred %0d cycles before", read_expect[0].addr, READ_LATENCY));
      void'(read_expect.pop_front());
    end

    if (drivers_on) begin
      if (read_taken) begin
        rd_valid = 1'b0;
        read_taken = 1'b0;
      end
      if (!rd_valid && read_queue.size() > 0 && ($urandom_range(99) >= read_gap_pct)) begin
        read_on_pins = read_queue.pop_front();
        rd_valid = 1'b1;
        rd_addr = read_on_pins[11:0];
      end
      if (rd_valid && rd_ready && rst_n) begin
        read_t r;
        r.due = cycle + READ_LATENCY;
        r.addr = read_on_pins;
        read_expect.push_back(r);
        read_taken = 1'b1;
      end
      if (!rd_valid)
        rd_addr = 12'($urandom);
    end

    if (rd_ready)
      ready_run++;
    else if (ready_run > 0) begin
      if (read_queue.size() > 0)
        ready_runs.push_back(ready_run);
      ready_run = 0;
    end
  end

  task automatic wait_reads_done();
    int waited = 0;
    while (read_queue.size() > 0 || (rd_valid && !read_taken) || read_expect.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 100000) begin
        fail($sformatf("reads not done within 100000 cycles (%0d queued)", read_queue.size()));
        read_queue.delete();
        return;
      end
    end
  endtask

  // Compares a range of tiles with the model once the DUT has caught up with it.
  task automatic check_tiles(int first_tile, int last_tile, string label);
    int errors_before;
    errors_before = read_errors;
    if (snap_on) begin
      snap_floor = snaps.size() - 1;
    end
    for (int t = first_tile; t <= last_tile; t++)
      for (int r = 0; r < 8; r++)
        read_queue.push_back(t * 8 + r);
    wait_reads_done();
    if (read_errors != errors_before)
      $display("check %s: %0d rows differ from the model", label, read_errors - errors_before);
    else
      $display("check %s: tiles %0d to %0d match the model", label, first_tile, last_tile);
  endtask

  task automatic check_image(string label);
    check_tiles(0, 511, label);
  endtask

  function automatic int dut_pixel(int x, int y);
    bit [63:0] word;
    word = read_data[((y >> 3) * 32 + (x >> 3)) * 8 + (y & 7)];
    return int'(word[8 * (x & 7) +: 8]);
  endfunction

  // REGISTER HOST
  int rw_addrs[5] = '{A_DECAY_SHIFT, A_COV_SHIFT, A_DECAY_PERIOD, A_IDLE_TIMEOUT, A_READ_WINDOW};

  function automatic int rw_index(int addr);
    for (int i = 0; i < 5; i++)
      if (rw_addrs[i] == addr)
        return i;
    return 0;
  endfunction

  // Four-phase host on reg_clk falling edges. The fields carry random values
  // whenever no request is held.
  typedef struct {
    bit acked;
    bit [31:0] rdata;
    longint raise_cycle;
    longint ack_cycle;
    realtime ack_time;
  } reg_result_t;

  bit host_busy = 1'b0;
  int host_ticket = 0;       // tickets keep the host fair between processes
  int host_serving = 0;
  bit host_drop_on_reset = 1'b0;
  event host_raised;

  always @(negedge reg_clk) begin
    if (!host_busy && !reg_req) begin
      reg_we = 1'($urandom);
      reg_addr = 6'($urandom);
      reg_wdata = $urandom;
    end
  end

  task automatic reg_transfer(input bit we, input int addr, input bit [31:0] wdata, output reg_result_t result);
    int waited;
    int ticket;
    longint raise_reg_cycle;
    longint lower_reg_cycle;
    bit reset_during;
    ticket = host_ticket;
    host_ticket++;
    while (host_serving != ticket)
      @(negedge reg_clk);
    host_busy = 1'b1;
    result.acked = 1'b0;
    result.rdata = '0;
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = addr[5:0];
    reg_wdata = wdata;
    reg_req = 1'b1;
    result.raise_cycle = cycle;
    raise_reg_cycle = reg_cycle;
    reset_during = 1'b0;
    ->host_raised;

    // reg_ack within 8 reg_clk cycles of the first edge that samples the request,
    // or within 12 of the end of a reset that came between
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!rst_n || !reg_rst_n || core_reset_edges > 0 || port_reset_edges > 0)
        reset_during = 1'b1;
      if (reg_ack) begin
        if (!reset_during && reg_cycle - (raise_reg_cycle + 1) > 8)
          fail($sformatf("reg_ack rose %0d reg_clk cycles after the request", reg_cycle - raise_reg_cycle - 1));
        if (reset_during && rst_n && reg_rst_n && core_reset_edges == 0 && port_reset_edges == 0
            && reg_cycle - core_release_reg_cycle > 12 && reg_cycle - port_release_edge > 12)
          fail($sformatf("reg_ack rose %0d reg_clk cycles after a reset ended",
                         reg_cycle - (core_release_reg_cycle > port_release_edge ? core_release_reg_cycle : port_release_edge)));
        break;
      end
      // A host reset with its port drops the request and leaves the fields
      // pointing at another register, which the block must not pick up.
      if (host_drop_on_reset && !reg_rst_n) begin
        reg_req = 1'b0;
        while (!reg_rst_n) begin
          reg_we = 1'b1;
          reg_addr = 6'(rw_addrs[(rw_index(addr) + 1 + $urandom_range(3)) % 5]);
          reg_wdata = $urandom;
          @(negedge reg_clk);
        end
        host_busy = 1'b0;
        host_serving++;
        return;
      end
      waited++;
      if (waited > 5000) begin
        fail($sformatf("no reg_ack for %s of address %h", we ? "write" : "read", addr));
        reg_req = 1'b0;
        host_busy = 1'b0;
        host_serving++;
        return;
      end
    end
    result.acked = 1'b1;
    result.rdata = reg_rdata;
    result.ack_cycle = cycle;
    result.ack_time = $realtime;
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 6'($urandom);
    reg_wdata = $urandom;
    lower_reg_cycle = reg_cycle;
    reset_during = 1'b0;

    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!rst_n || !reg_rst_n)
        reset_during = 1'b1;
      if (!reg_ack) begin
        if (!reset_during && reg_cycle - (lower_reg_cycle + 1) > 8)
          fail($sformatf("reg_ack fell %0d reg_clk cycles after the request", reg_cycle - lower_reg_cycle - 1));
        break;
      end
      waited++;
      if (waited > 5000) begin
        fail($sformatf("reg_ack stuck high after address %h", addr));
        break;
      end
    end
    host_busy = 1'b0;
    host_serving++;
  endtask

  task automatic reg_write(int addr, bit [31:0] data);
    reg_result_t result;
    reg_transfer(1'b1, addr, data, result);
  endtask

  task automatic reg_read(int addr, output bit [31:0] data);
    reg_result_t result;
    reg_transfer(1'b0, addr, '0, result);
    data = result.rdata;
  endtask

  // ENTRY COUNT POLLING
  bit poll_on = 1'b0;
  int poll_count[$];
  real poll_time[$];

  task automatic poll_entries();
    reg_result_t result;
    while (poll_on) begin
      reg_transfer(1'b0, A_ENTRY_COUNT, '0, result);
      if (result.acked) begin
        poll_count.push_back(int'(result.rdata));
        poll_time.push_back((result.raise_cycle + result.ack_cycle) / 2.0);
      end
    end
  endtask

  function automatic real crossing_time(int entries);
    for (int i = 1; i < poll_count.size(); i++)
      if (poll_count[i - 1] <= entries && poll_count[i] > entries)
        return (poll_time[i - 1] + poll_time[i]) / 2.0;
    return -1.0;
  endfunction

  // Entries binned per 100 cycles between the first and the last batch close seen
  // while polling, counting closes from list index first_close on.
  function automatic int bin_rate(int first_close, string label);
    real t_first;
    real t_last;
    real t;
    int e_first;
    int e_last;
    int last;
    t_first = -1.0;
    t_last = -1.0;
    last = -1;
    if (first_close < close_entries.size()) begin
      e_first = close_entries[first_close];
      t_first = crossing_time(e_first);
    end
    for (int i = first_close + 1; i < close_entries.size(); i++) begin
      t = crossing_time(close_entries[i]);
      if (t > 0.0) begin
        t_last = t;
        e_last = close_entries[i];
        last = i;
      end
    end
    if (t_first < 0.0 || t_last <= t_first) begin
      fail($sformatf("%s: fewer than two batch closes seen", label));
      return 0;
    end
    $display("%s: %0d entries in %0.0f cycles over %0d batch closes", label, e_last - e_first, t_last - t_first,
             last - first_close);
    return int'(100.0 * (e_last - e_first) / (t_last - t_first));
  endfunction

  task automatic start_polling();
    poll_count.delete();
    poll_time.delete();
    poll_on = 1'b1;
    fork
      poll_entries();
    join_none
  endtask

  task automatic stop_polling();
    poll_on = 1'b0;
    while (host_serving != host_ticket)
      @(negedge reg_clk);
  endtask

  // REGISTER CONTROL
  bit [31:0] reg_expect [13];
  int engines = 4;

  function automatic bit [31:0] reg_mask(int addr);
    case (addr)
      A_DECAY_SHIFT: return 32'h7;
      A_COV_SHIFT: return 32'hF;
      A_DECAY_PERIOD: return 32'hFF_FFFF;
      A_IDLE_TIMEOUT: return 32'hFFFF;
      A_READ_WINDOW: return 32'hFFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] reg_default(int addr);
    case (addr)
      A_DECAY_SHIFT: return 3;
      A_COV_SHIFT: return 4;
      A_READ_WINDOW: return 64;
      default: return 0;
    endcase
  endfunction

  function automatic void reset_expectations();
    for (int a = 0; a < 13; a++)
      reg_expect[a] = reg_default(a);
  endfunction

  task automatic set_register(int addr, bit [31:0] value);
    reg_write(addr, value);
    reg_expect[addr] = value & reg_mask(addr);
    if (addr == A_DECAY_SHIFT)
      model.set_decay_shift(int'(value & 7));
    if (addr == A_COV_SHIFT)
      model.set_cov_shift(int'(value & 15));
  endtask

  task automatic read_status(output bit [31:0] status);
    reg_read(A_STATUS, status);
  endtask

  // Waits until the DUT has binned every entry the model has.
  task automatic drain();
    bit [31:0] count;
    int polls = 0;
    wait_samples_taken();
    forever begin
      reg_read(A_ENTRY_COUNT, count);
      if (int'(count) == expected_entries())
        break;
      if (int'(count) > expected_entries()) begin
        fail($sformatf("ENTRY_COUNT %0d is above the model's %0d", count, expected_entries()));
        break;
      end
      polls++;
      if (polls > 3000) begin
        fail($sformatf("ENTRY_COUNT stays at %0d, model has %0d", count, expected_entries()));
        break;
      end
    end
  endtask

  // Waits for MERGE_COUNT to reach the model's count and for STATUS.IDLE.
  task automatic wait_idle(string label);
    bit [31:0] merges;
    bit [31:0] status;
    int polls = 0;
    forever begin
      reg_read(A_MERGE_COUNT, merges);
      if (int'(merges) > expected_merges()) begin
        fail($sformatf("%s: MERGE_COUNT %0d is above the model's %0d", label, merges, expected_merges()));
        return;
      end
      if (int'(merges) == expected_merges()) begin
        read_status(status);
        if (status[ST_IDLE])
          break;
      end
      polls++;
      if (polls > 4000) begin
        read_status(status);
        fail($sformatf("%s: not idle (MERGE_COUNT %0d, model %0d, STATUS %h)", label, merges, expected_merges(), status));
        return;
      end
    end
    if (status[3:0] != 4'b0000)
      fail($sformatf("%s: STATUS %h has IDLE with busy bits", label, status));
  endtask

  task automatic flush();
    drain();
    reg_write(A_CONTROL, 32'h1);
    model_flush();
  endtask

  task automatic flush_and_wait(string label);
    flush();
    wait_idle(label);
  endtask

  task automatic check_counters(string label);
    bit [31:0] value;
    reg_read(A_ENTRY_COUNT, value);
    if (int'(value) != expected_entries())
      fail($sformatf("%s: ENTRY_COUNT %0d, model %0d", label, value, expected_entries()));
    reg_read(A_SAMPLE_COUNT, value);
    if (int'(value) != samples_accepted - sample_base)
      fail($sformatf("%s: SAMPLE_COUNT %0d, samples accepted %0d", label, value, samples_accepted - sample_base));
    reg_read(A_MERGE_COUNT, value);
    if (int'(value) != expected_merges())
      fail($sformatf("%s: MERGE_COUNT %0d, model %0d", label, value, expected_merges()));
  endtask

  // RESETS
  // Resets change just after a rising edge of their own clock. The model is reset
  // after the first reset edge, since a read response may still arrive before it.
  function automatic void core_reset_state();
    model.reset();
    model_merges_seen = 0;
    entry_base = 0;
    merge_base = 0;
    sample_base = samples_accepted;
    close_entries.delete();
    for (int a = 0; a < 13; a++)
      reg_expect[a] = reg_default(a);
    if (snap_on)
      start_snapshots();
  endfunction

  task automatic core_reset_pulse(int length);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    core_reset_state();
    repeat (length - 1)
      @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic port_reset_pulse(int length);
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b0;
    repeat (length)
      @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_status_idle();
    bit [31:0] status;
    int polls = 0;
    forever begin
      read_status(status);
      if (status[ST_IDLE])
        break;
      polls++;
      if (polls > 2000) begin
        fail($sformatf("STATUS stays %h", status));
        break;
      end
    end
  endtask

  task automatic wait_sweep_done();
    bit [31:0] status;
    int polls = 0;
    forever begin
      read_status(status);
      if (!status[ST_CLEARING])
        break;
      polls++;
      if (polls > 500) begin
        fail($sformatf("image sweep not finished (STATUS %h)", status));
        break;
      end
    end
  endtask

  task automatic reset_both();
    fork
      core_reset_pulse(RESET_CLK_MIN + 4);
      port_reset_pulse(RESET_REG_MIN + 1);
      begin
        wait (core_reset_edges > 0 && port_reset_edges > 0);
        checks_on = 1'b1;
      end
    join
    wait_sweep_done();
  endtask

  task automatic read_config();
    bit [31:0] value;
    reg_read(A_CONFIG, value);
    engines = int'(value[3:0]);
    if (engines < 4 || engines > 6)
      fail($sformatf("CONFIG reports %0d engines", engines));
  endtask

  // TRACES
  int trace_step = 0;

  function automatic int clamp(int v, int lo, int hi);
    return v < lo ? lo : (v > hi ? hi : v);
  endfunction

  // Full-screen Lissajous figure, segments of about 6 to 12 pixels.
  task automatic lissajous_sample();
    real t;
    int x;
    int y;
    t = trace_step * 0.021;
    x = int'(4096.0 + 4000.0 * $sin(3.0 * t + 0.0007 * trace_step));
    y = int'(2048.0 + 1990.0 * $sin(4.0 * t + 0.6));
    feed(x, y, 64 + (trace_step * 37) % 192, 1'b0);
    trace_step++;
  endtask

  // Slow circle inside one tile, about 6 units per sample.
  task automatic slow_sample(int cx, int cy, int radius);
    real a;
    a = trace_step * 0.061;
    feed(cx + int'(radius * $cos(a)), cy + int'(radius * $sin(1.03 * a)), 90 + (trace_step * 13) % 166, 1'b0);
    trace_step++;
  endtask

  task automatic slow_start(int cx, int cy, int radius);
    trace_step = 0;
    feed(cx + radius, cy, 0, 1'b1);
  endtask

  // A short stroke of n single-entry samples inside tile t.
  task automatic tile_stroke(int t, int n, int intensity);
    int x0;
    int y0;
    x0 = (t % 32) * 256 + 40 + $urandom_range(100);
    y0 = (t / 32) * 256 + 40 + $urandom_range(100);
    feed(x0, y0, 0, 1'b1);
    for (int i = 0; i < n; i++)
      feed(x0 + 3 * ((i * 7) % 11), y0 + 2 * ((i * 5) % 13), intensity, 1'b0);
  endtask

  // TEST: SUSTAINED WORKLOAD
  bit display_on = 1'b0;

  task automatic test_workload();
    bit [31:0] stall;
    bit [31:0] bin_stall;
    int first;
    int rate;
    realtime start_ns;
    int display_addr;

    start_snapshots();
    first = close_entries.size();
    start_polling();
    display_on = 1'b1;
    display_addr = 0;
    fork
      while (display_on) begin
        repeat (256)
          @(negedge clk);
        read_queue.push_back(display_addr);
        display_addr = (display_addr + 67) % 4096;
      end
    join_none
    start_ns = $realtime;
    $display("FIGURE window_start_ns %0d", int'(start_ns));
    while (close_entries.size() - first < 16)
      lissajous_sample();
    for (int i = 0; i < 40; i++)
      lissajous_sample();
    wait_samples_taken();
    $display("FIGURE window_end_ns %0d", int'($realtime));
    display_on = 1'b0;
    stop_polling();
    rate = bin_rate(first, "workload");
    $display("FIGURE bin_rate_pct %0d", rate);
    if (rate < 90)
      fail($sformatf("workload bins %0d entries per 100 cycles, below 90", rate));

    flush_and_wait("workload end");
    reg_read(A_MERGE_STALL, stall);
    reg_read(A_BIN_STALL, bin_stall);
    $display("FIGURE merge_stall_cycles %0d", stall);
    $display("workload: BIN_STALL %0d cycles, %0d merges, %0d entries, %0d display reads", bin_stall,
             expected_merges(), expected_entries(), reads_done);
    check_counters("workload");
    check_image("workload image");
  endtask

  // TEST: SLOW TRACES, SWAPS, EARLY FLUSH, TILE EDGES
  task automatic test_slow();
    int first;
    int rate;

    // slow trace in tile 511
    first = close_entries.size();
    start_polling();
    slow_start(8064, 3968, 100);
    while (close_entries.size() - first < 7)
      slow_sample(8064, 3968, 100);
    for (int i = 0; i < 40; i++)
      slow_sample(8064, 3968, 100);
    wait_samples_taken();
    stop_polling();
    rate = bin_rate(first, "slow trace in tile 511");
    $display("FIGURE slow_bin_rate_pct %0d", rate);
    if (rate < 90)
      fail($sformatf("slow trace bins %0d entries per 100 cycles, below 90", rate));

    // early flush
    for (int i = 0; i < 300; i++)
      slow_sample(8064, 3968, 100);
    flush_and_wait("early flush");
    if (expected_merges() < 8)
      fail($sformatf("slow trace: only %0d merges", expected_merges()));
    check_tiles(511, 511, "tile 511 after early flush");

    // another tile, flushed twice in a row
    for (int i = 0; i < 700; i++)
      slow_sample(272 % 32 * 256 + 128, 272 / 32 * 256 + 128, 90);
    flush();
    flush_and_wait("double flush");

    // zigzag across the tile column edge at x = 4096, two entries a piece
    first = close_entries.size();
    start_polling();
    feed(4087, 1800, 0, 1'b1);
    for (int i = 0; close_entries.size() - first < 4; i++)
      feed((i % 2) ? 4096 + 7 + i % 5 : 4096 - 9 - i % 3, 1800 + (i % 160 < 80 ? 3 * (i % 80) : 3 * (79 - i % 80)),
           100 + i % 150, 1'b0);
    wait_samples_taken();
    stop_polling();
    rate = bin_rate(first, "trace on a tile edge");
    $display("FIGURE edge_bin_rate_pct %0d", rate);

    // zigzag over the corner of tiles 239, 240, 271 and 272, three entries a piece
    feed(4090, 2040, 0, 1'b1);
    for (int i = 0; i < 600; i++)
      feed((i % 2) ? 4102 : 4090 - i % 3, (i % 2) ? 2054 : 2040 - i % 4, 200, 1'b0);
    // along a row edge at y = 2048
    feed(2000, 2048, 0, 1'b1);
    for (int i = 0; i < 400; i++)
      feed(2000 + 20 * (i % 20), (i % 2) ? 2040 : 2056, 150, 1'b0);
    flush_and_wait("edge traces");
    check_counters("slow");
    check_image("slow and edge image");
  endtask

  // TEST: RATES OF DIRECTED TRACES
  task automatic test_rates();
    int first;
    int rate;
    int y;

    // repeated horizontal sweep in tile row 8 of a dark screen
    first = close_entries.size();
    start_polling();
    for (int sweep = 0; close_entries.size() - first < 5; sweep++) begin
      y = 2100 + (sweep % 5) * 13;
      feed(7, y, 0, 1'b1);
      for (int x = 7 + 256; x < 8192; x += 256)
        feed(x, y, 120 + sweep % 100, 1'b0);
      feed(8190, y, 120, 1'b0);
    end
    wait_samples_taken();
    stop_polling();
    rate = bin_rate(first, "sweep in tile row 8");
    $display("FIGURE row_sweep_bin_rate_pct %0d", rate);
    flush_and_wait("row sweep");
    check_tiles(256, 287, "tile row 8");

    // small figure with blanked flyback: strides 1, 2, 1, 2 in tile 100
    first = close_entries.size();
    start_polling();
    for (int i = 0; close_entries.size() - first < 5; i++) begin
      feed(1200, 800, 0, 1'b1);
      feed(1265, 810, 180, 1'b0);
      feed(1290, 815, 180, 1'b0);
    end
    wait_samples_taken();
    stop_polling();
    rate = bin_rate(first, "figure with flyback");
    $display("FIGURE stride_bin_rate_pct %0d", rate);
    flush_and_wait("flyback figure");
    check_tiles(100, 101, "tiles 100 and 101");

    // batch A all in tile 0, batch B all in tile 300, decay shift 1
    set_register(A_DECAY_SHIFT, 1);
    for (int pass = 0; pass < 2; pass++) begin
      if (model.pending_entries() != 0)
        fail("tile 0 batch: open batch not empty at start");
      slow_start(128, 128, 90);
      for (int i = 0; i < 1024; i++)
        slow_sample(128, 128, 90);
      drain();
      if (model.pending_entries() != 1024)
        fail($sformatf("tile 0 batch holds %0d entries, not 1024", model.pending_entries()));
      slow_start(12 * 256 + 128, 9 * 256 + 128, 80);
      for (int i = 0; i < 600 + 200 * pass; i++)
        slow_sample(12 * 256 + 128, 9 * 256 + 128, 80);
      flush_and_wait("tile 300 batch");
      check_tiles(300, 300, "tile 300");
    end
    check_counters("rates");
    check_image("rates image");
  endtask

  // TEST: WHERE A CLOSE MEETS A REQUEST OR A REGISTER WRITE
  // Read requests offered in every cycle while stream_on is set.
  bit stream_on = 1'b0;

  task automatic start_read_stream();
    stream_on = 1'b1;
    fork
      while (stream_on) begin
        while (read_queue.size() < 4)
          read_queue.push_back(int'($urandom_range(4095)));
        @(posedge clk);
      end
    join_none
  endtask

  // First cycle after cycle `after` in which rd_ready is 0, seen at falling edges.
  task automatic wait_ready_fall(longint after, output longint fall);
    fall = -1;
    while (cycle <= after || rd_ready) begin
      @(negedge clk);
      if (cycle > after + 20000) begin
        fail("rd_ready did not fall within 20000 cycles");
        return;
      end
    end
    fall = cycle;
  endtask

  // READ_WINDOW is taken when a merge becomes due: with read requests offered in every cycle,
  // rd_ready falls for the merge exactly `window` cycles later than with READ_WINDOW = 0, and a
  // write of `rewrite` while the merge is due acts from the next merge. Returns the fall's offset
  // from the cycle of the drawn sample.
  task automatic window_case(int window, int rewrite, int base, output longint offset, input string label);
    bit [31:0] status;
    longint t;
    longint fall;
    set_register(A_READ_WINDOW, window);
    set_register(A_IDLE_TIMEOUT, 50);
    start_read_stream();
    repeat (20)
      @(negedge clk);
    segment(5000, 3000, 5000, 3000, 150);
    wait_samples_taken();
    t = last_accept_cycle;
    fall = -1;
    fork
      wait_ready_fall(t, fall);
      if (rewrite >= 0) begin
        int polls;
        polls = 0;
        do begin
          read_status(status);
          polls++;
        end while (!status[ST_MERGE] && polls < 200);
        if (!rd_ready || !status[ST_MERGE])
          fail($sformatf("%s: no STATUS read saw MERGE with rd_ready still 1", label));
        set_register(A_READ_WINDOW, rewrite);
        $display("%s: READ_WINDOW %0d written %0d cycles after the drawn sample", label, rewrite, cycle - t);
      end
    join
    stream_on = 1'b0;
    repeat (8)
      @(negedge clk);
    model_flush();
    wait_reads_done();
    wait_idle(label);
    offset = fall - t;
    $display("%s: rd_ready falls %0d cycles after the drawn sample", label, offset);
    if (base >= 0 && offset != base + window)
      fail($sformatf("%s: rd_ready fell %0d cycles after the drawn sample, expected %0d (READ_WINDOW %0d taken when the merge became due)",
                     label, offset, base + window, window));
    check_tiles(11 * 32 + 19, 11 * 32 + 19, label);
    set_register(A_IDLE_TIMEOUT, 0);
  endtask

  task automatic test_window_taken();
    longint base;
    longint offset;
    window_case(0, -1, -1, base, "read window 0");
    window_case(300, 5, int'(base), offset, "read window 300 rewritten to 5");
    window_case(100, 1000, int'(base), offset, "read window 100 rewritten to 1000");
    set_register(A_READ_WINDOW, 64);
  endtask

  // STATUS.IDLE is 0 from a flush request to the end of its merge. STATUS is read back to back
  // while closes come from the decay timer, the idle timeout and FLUSH writes. With no read
  // request, rd_ready falls two cycles after the cycle in which the close takes effect (the first
  // cycle after the flush flag clears, and the cycle before smp_ready rises again); a flush request
  // comes at least two cycles before that cycle, and rd_ready rises when the merge has ended. A
  // read is performed at least four clk cycles after reg_req rises (one reg_clk edge to sample the
  // pin, one to raise the level, and two clk edges of synchronizer) and before reg_ack rises, so a
  // read raised no earlier than six cycles before the close and acknowledged before rd_ready rises
  // was performed in that span and must not show IDLE.
  typedef struct {
    longint raise;
    longint ack;
    bit [31:0] value;
  } status_poll_t;

  status_poll_t status_polls[$];
  bit status_poll_on = 1'b0;
  longint ready_falls[$];
  longint ready_rises[$];
  longint smp_rises[$];
  bit watch_on = 1'b0;

  task automatic status_poller();
    reg_result_t result;
    status_poll_t p;
    while (status_poll_on) begin
      reg_transfer(1'b0, A_STATUS, '0, result);
      if (result.acked) begin
        p.raise = result.raise_cycle;
        p.ack = result.ack_cycle;
        p.value = result.rdata;
        status_polls.push_back(p);
      end
    end
  endtask

  bit rd_ready_prev = 1'b0;

  always @(negedge clk) begin
    if (watch_on) begin
      if (rd_ready_prev && !rd_ready)
        ready_falls.push_back(cycle);
      if (!rd_ready_prev && rd_ready)
        ready_rises.push_back(cycle);
    end
    rd_ready_prev = rd_ready;
  end

  // Judges every poll against every merge seen since the watch began, and returns the number of
  // polls raised five or six cycles before a close, which may be performed in the close's cycle.
  function automatic int judge_status(string label);
    int near;
    longint close_cycle;
    longint rise;
    near = 0;
    foreach (ready_falls[i]) begin
      close_cycle = ready_falls[i] - 2;
      rise = -1;
      foreach (ready_rises[j])
        if (ready_rises[j] > ready_falls[i]) begin
          rise = ready_rises[j];
          break;
        end
      if (rise < 0) begin
        fail($sformatf("%s: rd_ready did not rise after falling in cycle %0d", label, ready_falls[i]));
        continue;
      end
      foreach (status_polls[k]) begin
        if (status_polls[k].raise >= close_cycle - 6 && status_polls[k].ack < rise) begin
          if (status_polls[k].raise <= close_cycle - 5)
            near++;
          if (status_polls[k].value[ST_IDLE]
              || (!status_polls[k].value[ST_MERGE] && status_polls[k].raise >= close_cycle - 4))
            fail($sformatf("%s: STATUS %h from a read raised in cycle %0d and acknowledged in %0d, close in %0d, merge ended by %0d",
                           label, status_polls[k].value, status_polls[k].raise, status_polls[k].ack, close_cycle, rise));
        end
      end
    end
    return near;
  endfunction

  task automatic start_status_watch();
    status_polls.delete();
    ready_falls.delete();
    ready_rises.delete();
    rd_ready_prev = rd_ready;
    watch_on = 1'b1;
    status_poll_on = 1'b1;
    fork
      status_poller();
    join_none
  endtask

  task automatic stop_status_watch(string label);
    int near;
    status_poll_on = 1'b0;
    while (host_serving != host_ticket)
      @(negedge reg_clk);
    watch_on = 1'b0;
    near = judge_status(label);
    $display("%s: %0d closes, %0d STATUS reads, %0d of them raised five or six cycles before a close", label,
             ready_falls.size(), status_polls.size(), near);
    if (ready_falls.size() == 0)
      fail($sformatf("%s: no merge seen", label));
  endtask

  // Folds the merges that the DUT made on its own (timers) into the model.
  task automatic follow_merges(string label);
    bit [31:0] value;
    wait_status_idle();
    reg_read(A_MERGE_COUNT, value);
    while (expected_merges() < int'(value))
      model_flush();
    wait_idle(label);
  endtask

  task automatic test_status_close();
    set_register(A_READ_WINDOW, 64);
    set_register(A_DECAY_SHIFT, 3);
    set_register(A_COV_SHIFT, 1);

    // Decay timer: empty batches, one every DECAY_PERIOD + 2 cycles. Each close is foreseen from
    // the two before it, and one STATUS read is raised a little before it, the lead stepping through
    // nine cycles from close to close so that some reads are performed in the close's own cycle.
    watch_on = 1'b1;
    status_polls.delete();
    ready_falls.delete();
    ready_rises.delete();
    set_register(A_DECAY_PERIOD, 700);
    while (ready_falls.size() < 2)
      @(negedge clk);
    for (int j = 0; j < 36; j++) begin
      longint spacing;
      longint next_close;
      reg_result_t result;
      status_poll_t p;
      int seen;
      seen = ready_falls.size();
      spacing = ready_falls[seen - 1] - ready_falls[seen - 2];
      next_close = ready_falls[seen - 1] - 2 + spacing;
      while (cycle < next_close - 12 + j % 9)
        @(negedge clk);
      reg_transfer(1'b0, A_STATUS, '0, result);
      p.raise = result.raise_cycle;
      p.ack = result.ack_cycle;
      p.value = result.rdata;
      status_polls.push_back(p);
      while (ready_falls.size() == seen)
        @(negedge clk);
      if (ready_falls[seen] - 2 != next_close)
        fail($sformatf("decay timer: close in cycle %0d, foreseen in %0d", ready_falls[seen] - 2, next_close));
    end
    set_register(A_DECAY_PERIOD, 0);
    repeat (1500)
      @(negedge clk);
    stop_status_watch("STATUS at decay closes");
    follow_merges("STATUS at decay closes");

    // idle timeout and FLUSH writes after segments of several hundred pieces
    for (int source = 0; source < 2; source++) begin
      string label;
      label = source == 0 ? "STATUS at idle-timeout closes" : "STATUS at FLUSH closes";
      if (source == 0)
        set_register(A_IDLE_TIMEOUT, 40);
      start_status_watch();
      for (int trial = 0; trial < 24; trial++) begin
        int x0;
        int y0;
        x0 = 200 + 311 * trial % 7000;
        y0 = 100 + 173 * trial % 3900;
        feed(x0, y0, 0, 1'b1);
        for (int k = 0; k <= trial % 3; k++)
          feed((x0 + 4100 + 977 * k) % 8000, (y0 + 1900 + 613 * k) % 4000, 60 + 40 * k, 1'b0);
        if (source == 1) begin
          wait_samples_taken();
          reg_write(A_CONTROL, 32'h1);
          model_flush();
        end else begin
          wait_samples_taken();
          while (ready_falls.size() <= trial)
            @(negedge clk);
          model_flush();
        end
        while (ready_rises.size() <= trial)
          @(negedge clk);
        repeat (1 + trial % 23)
          @(negedge clk);
      end
      stop_status_watch(label);
      wait_idle(label);
      set_register(A_IDLE_TIMEOUT, 0);
    end
    check_image("STATUS at closes");
  endtask

  // Flush requests from the decay timer and the idle timeout a cycle or two apart make one close
  // and one merge. The decay timer counts from the end of the image clear, so its request comes
  // in the same cycle after every core reset; with no sample, rd_ready falls for its merge four
  // cycles after the request. The idle timeout requests IDLE_TIMEOUT + 1 cycles after the last
  // sample transferred.
  task automatic absorb_setup();
    set_register(A_DECAY_SHIFT, 1);
    set_register(A_COV_SHIFT, 0);
    set_register(A_READ_WINDOW, 0);
    set_register(A_DECAY_PERIOD, 1200);
    set_register(A_IDLE_TIMEOUT, 300);
  endtask

  task automatic test_flush_absorb();
    longint fall;
    longint decay_offset;
    longint decay_req;
    longint t;
    bit [31:0] value;

    restart("flush absorption, decay timer alone");
    absorb_setup();
    wait_ready_fall(cycle, fall);
    decay_offset = fall - 4 - core_release_edge;
    $display("decay timer alone: request %0d cycles after the core reset ended", decay_offset);
    set_register(A_DECAY_PERIOD, 0);
    follow_merges("decay timer alone");

    for (int offset = -2; offset <= 2; offset++) begin
      string label;
      label = $sformatf("idle request %0d cycles from the decay request", offset);
      restart(label);
      absorb_setup();
      decay_req = core_release_edge + decay_offset;
      // The bench numbers a transfer by the edge that takes it, one after the cycle in which
      // smp_valid and smp_ready are both 1, so the idle request comes 300 of its cycles later.
      t = decay_req + offset - 300;
      if (cycle >= t - 4)
        fail($sformatf("%s: setup ran past the planned sample cycle", label));
      while (cycle < t - 3)
        @(negedge clk);
      #1;
      feed(4000, 2000, 0, 1'b1);
      feed(4010, 2000, 200, 1'b0);
      wait_samples_taken();
      if (last_accept_cycle != t)
        fail($sformatf("%s: drawn sample transferred in cycle %0d, planned %0d", label, last_accept_cycle, t));
      while (cycle < decay_req + 200)
        @(negedge clk);
      set_register(A_DECAY_PERIOD, 0);
      model_flush();
      wait_idle(label);
      reg_read(A_MERGE_COUNT, value);
      if (value != 1)
        fail($sformatf("%s: MERGE_COUNT %0d, expected one merge", label, value));
      check_tiles(7 * 32 + 15, 7 * 32 + 15, label);
      expect_pixel(125, 62, 200, label);
    end
  endtask

  // TEST: FADE, STATIONARY BEAM, COVERAGE SHIFTS, TIMERS
  task automatic light_pixel(int x, int y, int samples, int intensity);
    feed(x, y, 0, 1'b1);
    for (int i = 0; i < samples; i++)
      feed(x, y, intensity, 1'b0);
  endtask

  task automatic expect_pixel(int px, int py, int value, string label);
    if (dut_pixel(px, py) != value)
      fail($sformatf("%s: pixel (%0d, %0d) is %0d, expected %0d", label, px, py, dut_pixel(px, py), value));
  endtask

  task automatic test_fade();
    bit [31:0] value;
    int entries_before;
    int samples_before;
    int p;
    int next;
    int px;
    int py;
    int steps;
    longint last_sample;
    int merges_before;

    // stationary beam: one zero-length piece per sample
    set_register(A_COV_SHIFT, 0);
    set_register(A_DECAY_SHIFT, 0);
    entries_before = expected_entries();
    samples_before = samples_accepted;
    light_pixel(3205, 1607, 5, 40);
    light_pixel(3300, 1700, 1, 255);
    flush_and_wait("stationary beam");
    reg_read(A_ENTRY_COUNT, value);
    if (int'(value) - entries_before != 6)
      fail($sformatf("stationary beam: %0d entries for 6 samples after a blank one", int'(value) - entries_before));
    check_tiles(((1607 / 256) * 32 + 3205 / 256), ((1607 / 256) * 32 + 3205 / 256), "stationary beam");
    check_tiles(((1700 / 256) * 32 + 3300 / 256), ((1700 / 256) * 32 + 3300 / 256), "full intensity");
    expect_pixel(100, 50, 200, "stationary beam");
    expect_pixel(103, 53, 255, "full intensity");
    check_counters("stationary beam");

    // coverage shift 15: only sums of 32768 and more show
    set_register(A_COV_SHIFT, 15);
    light_pixel(20 * 32 + 9, 100 * 32 + 9, 200, 255);
    light_pixel(40 * 32 + 9, 100 * 32 + 9, 120, 255);
    light_pixel(60 * 32 + 9, 100 * 32 + 9, 300, 255);
    light_pixel(80 * 32 + 9, 100 * 32 + 9, 129, 255);
    light_pixel(100 * 32 + 9, 100 * 32 + 9, 128, 255);
    flush_and_wait("coverage shift 15");
    check_tiles(12 * 32, 13 * 32 - 1, "coverage shift 15");
    expect_pixel(20, 100, 1, "coverage shift 15, 200 pieces");
    expect_pixel(40, 100, 0, "coverage shift 15, 120 pieces");
    expect_pixel(60, 100, 1, "coverage shift 15, saturated");
    expect_pixel(80, 100, 1, "coverage shift 15, 129 pieces");
    expect_pixel(100, 100, 0, "coverage shift 15, 128 pieces");
    set_register(A_COV_SHIFT, 0);
    light_pixel(20 * 32 + 9, 100 * 32 + 9, 200, 255);
    flush_and_wait("coverage shift 0");
    check_tiles(12 * 32, 13 * 32 - 1, "coverage shift 0");
    expect_pixel(20, 100, 255, "coverage shift 0, saturated");

    // fade to exactly 0 at every decay shift
    flush_and_wait("clear row 100");
    for (int s = 0; s < 8; s++) begin
      set_register(A_DECAY_SHIFT, s);
      px = 17 + 29 * s;
      py = 9 + 13 * s;
      light_pixel(px * 32 + 16, py * 32 + 16, 1, 255);
      flush_and_wait("fade light");
      check_tiles((py / 8) * 32 + px / 8, (py / 8) * 32 + px / 8, $sformatf("lit pixel, decay shift %0d", s));
      p = dut_pixel(px, py);
      if (p != 255)
        fail($sformatf("decay shift %0d: lit pixel is %0d, not 255", s, p));
      steps = 0;
      while (p != 0 && steps < 400) begin
        reg_write(A_CONTROL, 32'h1);
        model_flush();
        wait_idle("fade step");
        read_queue.push_back(((py / 8) * 32 + px / 8) * 8 + (py & 7));
        wait_reads_done();
        next = dut_pixel(px, py);
        if (next != p - ((p + (1 << s) - 1) >> s))
          fail($sformatf("decay shift %0d: pixel went from %0d to %0d", s, p, next));
        p = next;
        steps++;
      end
      if (p != 0)
        fail($sformatf("decay shift %0d: pixel still %0d after %0d empty batches", s, p, steps));
      reg_write(A_CONTROL, 32'h1);
      model_flush();
      wait_idle("faded");
      check_tiles((py / 8) * 32 + px / 8, (py / 8) * 32 + px / 8, $sformatf("faded pixel, decay shift %0d", s));
      $display("decay shift %0d: 255 fades to 0 in %0d empty batches", s, steps);
    end

    // idle timeout closes a batch with entries, and only such a batch
    set_register(A_DECAY_SHIFT, 2);
    set_register(A_COV_SHIFT, 3);
    set_register(A_IDLE_TIMEOUT, 300);
    merges_before = expected_merges();
    tile_stroke(77, 20, 200);
    wait_samples_taken();
    last_sample = last_accept_cycle;
    forever begin
      reg_read(A_MERGE_COUNT, value);
      if (int'(value) != merges_before)
        break;
      if (cycle > last_sample + 5000) begin
        fail("idle timeout: no batch close 5000 cycles after the last sample");
        break;
      end
    end
    if (cycle < last_sample + 300)
      fail($sformatf("idle timeout: batch closed %0d cycles after the last sample", cycle - last_sample));
    model_flush();
    wait_idle("idle timeout");
    repeat (1500)
      @(negedge clk);
    reg_read(A_MERGE_COUNT, value);
    if (int'(value) != expected_merges())
      fail("idle timeout closed an empty batch");
    set_register(A_IDLE_TIMEOUT, 0);
    check_tiles(70, 90, "idle timeout");

    // decay timer merges empty batches, one every DECAY_PERIOD cycles
    reg_read(A_MERGE_COUNT, value);
    merges_before = int'(value);
    set_register(A_DECAY_PERIOD, 400);
    begin
      longint first_change;
      longint last_change;
      int changes;
      int seen;
      seen = merges_before;
      changes = 0;
      first_change = 0;
      last_change = 0;
      while (changes < 8) begin
        reg_read(A_MERGE_COUNT, value);
        if (int'(value) != seen) begin
          if (changes == 0)
            first_change = cycle;
          else
            last_change = cycle;
          changes += int'(value) - seen;
          seen = int'(value);
        end
        if (cycle > first_change + 20000 && changes > 0) begin
          fail("decay period 400: the timer stopped");
          break;
        end
      end
      set_register(A_DECAY_PERIOD, 0);
      if (changes > 1) begin
        $display("decay period 400: %0d merges, %0.1f cycles apart", changes,
                 real'(last_change - first_change) / (changes - 1));
        if (last_change - first_change < 380 * (changes - 1) || last_change - first_change > 440 * (changes - 1))
          fail($sformatf("decay period 400: merges %0.1f cycles apart", real'(last_change - first_change) / (changes - 1)));
      end
    end
    wait_status_idle();
    reg_read(A_MERGE_COUNT, value);
    steps = int'(value) - merges_before;
    for (int i = 0; i < steps; i++)
      model_flush();
    wait_idle("decay timer");
    check_tiles(70, 90, "decay timer");

    // counter clear
    reg_write(A_CONTROL, 32'h2);
    entry_base = model.entries_binned;
    merge_base = model.merges;
    sample_base = samples_accepted;
    for (int a = A_MERGE_COUNT; a <= A_BIN_STALL; a++) begin
      reg_read(a, value);
      if (value != 0)
        fail($sformatf("register %h is %0d after CLEAR_COUNTERS", a, value));
    end
    tile_stroke(5, 30, 255);
    flush_and_wait("after counter clear");
    check_counters("after counter clear");

    // FLUSH and CLEAR_COUNTERS in one write: both act, and the merge counts after the clear
    tile_stroke(6, 25, 255);
    drain();
    reg_write(A_CONTROL, 32'h3);
    model_flush();
    entry_base = model.entries_binned;
    merge_base = model.merges - 1;
    sample_base = samples_accepted;
    wait_idle("flush with counter clear");
    check_counters("flush with counter clear");
    check_image("fade image");
  endtask

  // TEST: GEOMETRY
  task automatic test_geometry();
    sample_gap_pct = 30;
    read_gap_pct = 30;
    set_register(A_COV_SHIFT, 0);
    set_register(A_DECAY_SHIFT, 0);

    // hand-checked cases
    segment(3205, 1607, 3205, 1607, 200);
    segment(320, 640, 352, 640, 100);
    segment(224, 224, 256, 256, 120);
    segment(1264, 752, 1296, 784, 200);
    segment(1280, 1000, 1280, 1020, 64);
    segment(2560, 1100, 2550, 1110, 80);
    segment(-20, 200, 10, 210, 90);
    flush_and_wait("hand cases");
    check_image("hand cases");
    expect_pixel(100, 50, 200, "zero-length piece");
    expect_pixel(10, 20, 100, "integer-aligned piece");
    expect_pixel(11, 20, 0, "integer-aligned piece end");
    expect_pixel(9, 20, 0, "integer-aligned piece start");
    expect_pixel(7, 7, 120, "piece ending on a tile corner");
    expect_pixel(8, 8, 0, "tile corner end point");
    expect_pixel(39, 23, 100, "piece through a tile corner, start");
    expect_pixel(40, 24, 100, "piece through a tile corner, end");
    expect_pixel(39, 24, 0, "piece through a tile corner, side");
    expect_pixel(40, 23, 0, "piece through a tile corner, side");
    expect_pixel(40, 31, 64, "piece on a column edge");
    expect_pixel(39, 31, 0, "piece on a column edge, left");
    expect_pixel(79, 34, 80, "piece leaving a column edge leftwards");
    expect_pixel(80, 34, 0, "piece leaving a column edge leftwards, right");
    expect_pixel(0, 6, 30, "piece entering at the left screen edge");

    // pixel edges, tile corners, aligned and zero-length pieces in every direction
    for (int d = 0; d < 8; d++) begin
      int sx;
      int sy;
      int bx;
      int by;
      sx = (d & 1) ? -1 : 1;
      sy = (d & 2) ? -1 : 1;
      bx = 256 * (3 + 3 * d);
      by = 256 * (2 + (d % 4) * 3);
      segment(bx - 16 * sx, by - 16 * sy, bx + 16 * sx, by + 16 * sy, 200);
      segment(bx - 16 * sx + 40, by - 10 * sy + 40, bx + 16 * sx + 40, by + 22 * sy + 40, 200);
      segment(bx + 64, by + 64, bx + 64 + 32 * sx, by + 64, 150);
      segment(bx + 64, by + 128, bx + 64, by + 128 + 32 * sy, 150);
      segment(bx + 96, by + 96, bx + 96 + 32 * sx, by + 96 + 32 * sy, 150);
      segment(bx + 100, by - 100, bx + 100, by - 100, 77 + d);
      segment(bx - 96, by + 32, bx - 96 + ((d & 4) ? 256 : 64) * sx, by + 32, 99);
      segment(bx - 64, by + 160, bx - 64, by + 160 + 64 * sy, 99);
      segment(bx + 32, by + 32, bx + 32 + 65 * sx, by + 32 + 64 * sy, 210);
    end
    flush_and_wait("edges and corners");
    check_image("edges and corners");

    // screen edges and long segments from off the screen
    segment(8180, 100, 8200, 110, 200);
    segment(5000, 4090, 5010, 4110, 200);
    segment(3000, -5, 3010, 20, 200);
    segment(-16384, -8192, 16383, 8191, 255);
    segment(16383, -8192, -16384, 8191, 180);
    segment(-5000, -5000, -100, 8000, 255);
    segment(-100, 2000, 8300, 2010, 60);
    segment(4100, -3000, 4110, 7000, 60);
    segment(8191, 4095, 8191, 4095, 255);
    segment(0, 0, 0, 0, 255);
    segment(8192, 4096, 8192, 4096, 255);
    segment(-1, -1, -1, -1, 255);
    segment(9000, 300, 8100, 300, 130);
    flush_and_wait("screen edges");
    check_image("screen edges");

    // skip rate off the screen
    // Each long segment starts just inside an edge and leaves the screen for 256 to
    // 1,024 pieces, with a one-piece segment queued behind it. At about log2 steps
    // for the part off the screen, each takes well under 64 cycles.
    begin
      longint first_accept;
      longint elapsed;
      int segments;
      sample_gap_pct = 0;
      segments = 24;
      first_accept = 0;
      for (int i = 0; i < segments; i++) begin
        int x0;
        int y0;
        int x1;
        int y1;
        int sx;
        int sy;
        case (i % 4)
          0: begin
            x0 = 60;
            y0 = 300 + 150 * i;
            x1 = -16380;
            y1 = y0 + 50;
          end
          1: begin
            x0 = 500 + 300 * i;
            y0 = 50;
            x1 = x0 - 90;
            y1 = -8190;
          end
          2: begin
            x0 = 8130;
            y0 = 300 + 150 * i;
            x1 = 16383;
            y1 = y0 - 40;
          end
          default: begin
            x0 = 500 + 300 * i;
            y0 = 4040;
            x1 = x0 + 70;
            y1 = 8191;
          end
        endcase
        sx = (x1 < 0) ? 20 : ((x1 > 8191) ? -20 : 3);
        sy = (y1 < 0) ? 7 : ((y1 > 4095) ? -7 : 3);
        feed(x0, y0, 0, 1'b1);
        if (i == 0) begin
          wait_samples_taken();
          first_accept = last_accept_cycle;
        end
        feed(x1, y1, 120 + i, 1'b0);
        feed(x1 + sx, y1 + sy, 200, 1'b0);
      end
      wait_samples_taken();
      elapsed = last_accept_cycle - first_accept;
      $display("skip rate: %0d segments leaving the screen taken in %0d cycles", segments, elapsed);
      if (elapsed > 64 * segments)
        fail($sformatf("skip rate: %0d segments leaving the screen took %0d cycles", segments, elapsed));
      sample_gap_pct = 30;
      flush_and_wait("segments leaving the screen");
      check_image("segments leaving the screen");
    end

    // random segments of every length
    set_register(A_COV_SHIFT, 1 + seed % 3);
    set_register(A_DECAY_SHIFT, 1);
    for (int i = 0; i < 160; i++) begin
      int x0;
      int y0;
      int len;
      x0 = $urandom_range(8800) - 300;
      y0 = $urandom_range(4600) - 250;
      len = 1 << $urandom_range(10);
      if ($urandom_range(3) == 0)
        feed(x0, y0, 0, 1'b1);
      feed(clamp(x0 + int'($urandom_range(2 * len)) - len, -16384, 16383),
           clamp(y0 + int'($urandom_range(2 * len)) - len, -8192, 8191), $urandom_range(255), 1'b0);
    end
    flush_and_wait("random segments");
    check_counters("geometry");
    check_image("random segments");

    // test_mode while idle holds the SRAMs off and must leave the image as it was
    @(negedge clk);
    test_mode = 1'b1;
    repeat (64)
      @(negedge clk);
    test_mode = 1'b0;
    check_image("after test_mode");
  endtask

  // TEST: DEALING TO ENGINES, HELD MERGE
  task automatic occupy(int tiles[$], int counts[$], int intensity);
    for (int i = 0; i < tiles.size(); i++)
      tile_stroke(tiles[i], counts[i], intensity);
  endtask

  bit status_watch = 1'b0;
  bit [4:0] status_seen;

  task automatic test_engines();
    int tiles[$];
    int counts[$];
    int total;
    int run_max;
    int run_full;
    bit [31:0] bin_stall;
    bit [31:0] merge_stall;

    read_config();
    set_register(A_DECAY_SHIFT, 2);
    set_register(A_COV_SHIFT, 2);
    start_snapshots();

    // tiles k, k + N, k + 2N alone, then with N - 1 others between each
    tiles = '{40, 40 + engines, 40 + 2 * engines};
    counts = '{12, 12, 3};
    occupy(tiles, counts, 200);
    flush();
    for (int g = 2; g <= 5; g++) begin
      tiles.delete();
      counts.delete();
      for (int j = 0; j <= 2 * engines; j++) begin
        tiles.push_back(60 * g + j * g);
        counts.push_back(1 + (j * 5 + g) % 14);
      end
      occupy(tiles, counts, 150 + 20 * g);
      flush();
    end
    tiles = '{40, 41, 42, 43, 44};
    counts = '{12, 12, 3, 12, 12};
    occupy(tiles, counts, 220);
    flush();

    // full batches of random patterns with empty tiles between owned tiles,
    // closed by the next piece instead of a flush
    for (int b = 0; b < 6; b++) begin
      int t;
      tiles.delete();
      counts.delete();
      total = 0;
      t = 32 * (b % 3) + $urandom_range(7);
      while (t < 400 && total < 900) begin
        tiles.push_back(t);
        counts.push_back(1 + $urandom_range(15));
        total += counts[counts.size() - 1];
        t += 1 + $urandom_range(engines + 2);
      end
      occupy(tiles, counts, 60 + $urandom_range(190));
      drain();
      tile_stroke(450 + b, 1024 - model.pending_entries(), 100);
    end
    flush_and_wait("dealing patterns");
    check_image("dealing patterns");

    // merge held back by a long readout burst, so engines and the binner stall
    set_register(A_READ_WINDOW, 3000);
    reg_read(A_BIN_STALL, bin_stall);
    total = int'(bin_stall);
    ready_runs.delete();
    ready_run = 0;
    for (int i = 0; i < 14000; i++)
      read_queue.push_back((i * 9) % 4096);
    trace_step = 0;
    repeat (20)
      @(negedge clk);
    status_watch = 1'b1;
    status_seen = '0;
    fork
      while (status_watch) begin
        bit [31:0] status;
        read_status(status);
        status_seen |= status[4:0];
        if (status[ST_IDLE] && status[3:0] != 4'b0000)
          fail($sformatf("STATUS %h: IDLE with busy bits", status));
      end
    join_none
    for (int i = 0; i < 900; i++)
      lissajous_sample();
    wait_reads_done();
    status_watch = 1'b0;
    if (status_seen[3:1] != 3'b111)
      fail($sformatf("held merge: STATUS never showed %s%s%s", status_seen[ST_OPEN] ? "" : "OPEN ",
                     status_seen[ST_REPLAY] ? "" : "REPLAY ", status_seen[ST_MERGE] ? "" : "MERGE"));
    flush_and_wait("held merge");
    reg_read(A_BIN_STALL, bin_stall);
    reg_read(A_MERGE_STALL, merge_stall);
    run_max = 0;
    run_full = 0;
    foreach (ready_runs[i]) begin
      if (ready_runs[i] > run_max)
        run_max = int'(ready_runs[i]);
      if (ready_runs[i] >= 3000 - 16)
        run_full++;
    end
    $display("held merge: BIN_STALL grew by %0d, MERGE_STALL %0d, %0d readout windows, longest %0d cycles, %0d of full length",
             int'(bin_stall) - total, merge_stall, ready_runs.size(), run_max, run_full);
    if (int'(bin_stall) == total)
      fail("held merge: the binner never stalled");
    if (run_full == 0)
      fail("held merge: no readout window lasted READ_WINDOW cycles");
    if (run_max > 3000 + 1500)
      fail($sformatf("held merge: rd_ready stayed high %0d cycles with a merge due", run_max));
    set_register(A_READ_WINDOW, 64);
    check_counters("engines");
    check_image("held merge");
  endtask

  // TEST: PIECE-READ ARBITRATION
  // A requesting walker waits at most NUM_ENGINES - 1 cycles for its piece SRAM, so a
  // list of L entries is read at most (NUM_ENGINES - 1) * L cycles later than alone.
  // The merge's wait for that tile grows by no more, plus one cycle because the merge
  // issues tiles on even cycles.
  localparam int SHORT_LIST = 32;

  task automatic test_piece_reads();
    bit [31:0] stall_start;
    bit [31:0] stall_end;
    int long_list;
    int stall_alone;
    int stall;
    int bound;
    int worst;

    read_config();
    set_register(A_COV_SHIFT, 0);
    set_register(A_DECAY_SHIFT, 7);

    // light every tile, so the merge spends two cycles on each
    for (int r = 0; r < 16; r++)
      segment(0, r * 256 + 100, 8191, r * 256 + 100, 255);
    flush_and_wait("lit screen");

    // short list in tile 0 alone
    reg_read(A_MERGE_STALL, stall_start);
    tile_stroke(0, SHORT_LIST, 200);
    flush_and_wait("short list alone");
    reg_read(A_MERGE_STALL, stall_end);
    stall_alone = int'(stall_end - stall_start);
    $display("piece reads: merge waited %0d cycles for %0d entries of tile 0 alone", stall_alone, SHORT_LIST);

    // Tile 0 holds the short list and each of the last NUM_ENGINES tiles a long one, so
    // every walker requests at once. With NUM_ENGINES + 1 occupied tiles a batch, dealing
    // gives tile 0 to the next engine in each batch, and to every engine once. No engine
    // reads more than 800 / NUM_ENGINES entries, which the bound lets take 800 cycles,
    // and the merge needs over 1,000 cycles to reach the last row, so it waits only at tile 0.
    long_list = 800 / engines - SHORT_LIST;
    bound = stall_alone + (engines - 1) * SHORT_LIST + 1;
    worst = 0;
    for (int b = 0; b < engines; b++) begin
      tile_stroke(0, SHORT_LIST, 200);
      for (int e = 0; e < engines; e++)
        tile_stroke(512 - engines + e, long_list, 100 + 25 * e);
      reg_read(A_MERGE_STALL, stall_start);
      flush_and_wait($sformatf("piece reads, batch %0d", b));
      reg_read(A_MERGE_STALL, stall_end);
      stall = int'(stall_end - stall_start);
      if (stall > worst)
        worst = stall;
      $display("piece reads: batch %0d, merge waited %0d cycles, bound %0d", b, stall, bound);
      if (stall > bound)
        fail($sformatf("piece reads, batch %0d: merge waited %0d cycles for tile 0, bound %0d with %0d engines",
                       b, stall, bound, engines));
    end
    $display("FIGURE piece_read_stall_cycles %0d", worst);
    check_counters("piece reads");
    check_image("piece reads");
  endtask

  // SECOND PART OF A RUN
  // Both resets again, with the model, the counter bases and the driver settings
  // back at their start, so the next test sees what a fresh run would.
  task automatic restart(string label);
    $display("restart for %s", label);
    snap_on = 1'b0;
    snaps.delete();
    snap_floor = 0;
    sample_gap_pct = 0;
    read_gap_pct = 0;
    trace_step = 0;
    ready_runs.delete();
    ready_run = 0;
    reset_both();
    read_config();
  endtask

  // TEST: REGISTER TRANSFERS CUT BY RESETS

  function automatic bit [31:0] fresh_value(int addr, bit [31:0] avoid_a, bit [31:0] avoid_b);
    bit [31:0] v;
    do begin
      v = $urandom & reg_mask(addr);
      if (addr == A_DECAY_PERIOD)
        v = v | 32'h80_0000;
    end while (v == avoid_a || v == avoid_b);
    return v;
  endfunction

  // Reads every register back. The cut register may hold either allowed value;
  // every other one must hold what it held before.
  task automatic check_registers(string label, int target, bit [31:0] allowed_a, bit [31:0] allowed_b, bit counters_zero);
    bit [31:0] value;
    int addrs[$];
    addrs = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 63};
    wait_sweep_done();
    foreach (addrs[i]) begin
      int a;
      a = addrs[i];
      reg_read(a, value);
      if (a == target) begin
        if (value != allowed_a && value != allowed_b)
          fail($sformatf("%s: register %h reads %h, allowed %h or %h", label, a, value, allowed_a, allowed_b));
        reg_expect[a] = value;
      end else if (a >= A_DECAY_SHIFT && a <= A_READ_WINDOW) begin
        if (value != reg_expect[a])
          fail($sformatf("%s: register %h reads %h, expected %h", label, a, value, reg_expect[a]));
      end else if (a == A_STATUS) begin
        if (value[4:0] != 5'b10000)
          fail($sformatf("%s: STATUS %h when quiet", label, value));
      end else if (a >= A_MERGE_COUNT && a <= A_BIN_STALL) begin
        if (counters_zero && value != 0)
          fail($sformatf("%s: counter %h reads %0d after rst_n", label, a, value));
      end else if (a == A_CONFIG) begin
        if (value[3:0] != engines[3:0])
          fail($sformatf("%s: CONFIG reads %h", label, value));
      end else if (value != 0)
        fail($sformatf("%s: register %h reads %h, expected 0", label, a, value));
    end
  endtask

  // Measures one write transfer in clk and reg_clk cycles.
  task automatic measure_transfer(output int clk_cycles, output int reg_cycles);
    reg_result_t result;
    longint reg_start;
    reg_start = reg_cycle;
    reg_transfer(1'b1, A_READ_WINDOW, 64, result);
    clk_cycles = int'(cycle - result.raise_cycle);
    reg_cycles = int'(reg_cycle - reg_start);
    $display("register write takes %0d clk cycles (%0d reg_clk cycles) from request to idle", clk_cycles, reg_cycles);
  endtask

  // A write cut by rst_n at clk cycle k after the request rises. The host keeps its
  // request through the reset, so the write is taken again after it unless the host
  // saw reg_ack before the reset ended.
  task automatic cut_by_core_reset(int k, bit read_access);
    reg_result_t result;
    int target;
    bit [31:0] value;
    bit [31:0] old_value;
    realtime release_time;
    target = rw_addrs[k % 5];
    old_value = reg_expect[target];
    value = fresh_value(target, reg_default(target), reg_expect[target]);
    release_time = 0;
    fork
      begin
        if (read_access)
          reg_transfer(1'b0, target, '0, result);
        else
          reg_transfer(1'b1, target, value, result);
      end
      begin
        @(host_raised);
        repeat (k)
          @(posedge clk);
        #1;
        rst_n = 1'b0;
        repeat (RESET_CLK_MIN)
          @(posedge clk);
        #1;
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    for (int a = 0; a < 13; a++)
      reg_expect[a] = reg_default(a);
    if (!result.acked)
      fail($sformatf("cut by rst_n at %0d: access lost", k));
    if (read_access) begin
      if (result.acked && result.rdata != old_value && result.rdata != reg_default(target))
        fail($sformatf("read cut by rst_n at %0d: register %h returned %h, held %h", k, target, result.rdata, old_value));
      check_registers($sformatf("read cut by rst_n at %0d", k), -1, 0, 0, 1'b1);
    end else if (result.ack_time > release_time) begin
      check_registers($sformatf("write cut by rst_n at %0d", k), target, value, value, 1'b1);
    end else begin
      check_registers($sformatf("write cut by rst_n at %0d", k), target, reg_default(target), reg_default(target), 1'b1);
    end
  endtask

  task automatic test_reg_cut_core();
    int clk_cycles;
    int reg_cycles;
    read_config();
    measure_transfer(clk_cycles, reg_cycles);
    for (int k = 0; k <= clk_cycles + 3; k++) begin
      cut_by_core_reset(k, 1'b0);
      if (k % 2 == 0)
        cut_by_core_reset(k, 1'b1);
    end

    // an access raised in the first reg_clk cycle after rst_n ends
    for (int phase = 0; phase < 4; phase++) begin
      core_reset_pulse(RESET_CLK_MIN);
      repeat (phase)
        @(posedge clk);
      set_register(A_COV_SHIFT, 9 + phase);
      check_registers($sformatf("access right after rst_n, phase %0d", phase), -1, 0, 0, 1'b1);
    end
    wait_sweep_done();
  endtask

  // A write cut by reg_rst_n at reg_clk cycle k after the request rises.
  task automatic cut_by_port_reset(int k, bit drop, bit with_core);
    reg_result_t result;
    int target;
    bit [31:0] old_value;
    bit [31:0] value;
    realtime release_time;
    target = rw_addrs[(k + drop) % 5];
    old_value = reg_expect[target];
    value = fresh_value(target, reg_default(target), old_value);
    host_drop_on_reset = drop;
    release_time = 0;
    fork
      reg_transfer(1'b1, target, value, result);
      begin
        @(host_raised);
        repeat (k)
          @(posedge reg_clk);
        fork
          begin
            #1;
            reg_rst_n = 1'b0;
            repeat (RESET_REG_MIN)
              @(posedge reg_clk);
            #1;
            reg_rst_n = 1'b1;
          end
          if (with_core) begin
            @(posedge clk);
            #1;
            rst_n = 1'b0;
            repeat (RESET_CLK_MIN)
              @(posedge clk);
            #1;
            rst_n = 1'b1;
          end
        join
        release_time = $realtime;
      end
    join
    host_drop_on_reset = 1'b0;
    if (with_core) begin
      for (int a = 0; a < 13; a++)
        reg_expect[a] = reg_default(a);
      if (drop || !result.acked || result.ack_time < release_time)
        check_registers($sformatf("write cut by both resets at %0d, host %s", k, drop ? "drops" : "holds"), target,
                        reg_default(target), reg_default(target), 1'b1);
      else
        check_registers($sformatf("write cut by both resets at %0d, host %s", k, drop ? "drops" : "holds"), target,
                        value, value, 1'b1);
      wait_sweep_done();
    end else begin
      if (!drop && !result.acked)
        fail($sformatf("write cut by reg_rst_n at %0d: held request never acknowledged", k));
      if (drop && !result.acked)
        check_registers($sformatf("write cut by reg_rst_n at %0d, host drops", k), target, old_value, value, 1'b0);
      else
        check_registers($sformatf("write cut by reg_rst_n at %0d, host %s", k, drop ? "drops" : "holds"), target,
                        value, value, 1'b0);
    end
  endtask

  task automatic test_reg_cut_port();
    int clk_cycles;
    int reg_cycles;
    read_config();
    measure_transfer(clk_cycles, reg_cycles);
    for (int k = 0; k <= reg_cycles + 2; k++) begin
      cut_by_port_reset(k, 1'b1, 1'b0);
      cut_by_port_reset(k, 1'b0, 1'b0);
    end
    for (int k = 0; k <= reg_cycles + 2; k++) begin
      cut_by_port_reset(k, 1'b1, 1'b1);
      cut_by_port_reset(k, 1'b0, 1'b1);
    end

    // writes to read-only and unused addresses are ignored
    begin
      bit [31:0] held [13];
      bit [31:0] value;
      for (int a = A_STATUS; a <= A_CONFIG; a++)
        reg_read(a, held[a]);
      for (int a = A_STATUS; a < 64; a++)
        if (a <= A_CONFIG || a == 13 || a == 14 || a == 31 || a == 63)
          reg_write(a, 32'hFFFF_FFFF);
      for (int a = A_STATUS; a <= A_CONFIG; a++) begin
        reg_read(a, value);
        if (value != held[a])
          fail($sformatf("read-only register %h changed from %h to %h on a write", a, held[a], value));
      end
      check_registers("after writes to read-only addresses", -1, 0, 0, 1'b0);
    end

    // an access raised in the first reg_clk cycle after reg_rst_n ends
    for (int phase = 0; phase < 3; phase++) begin
      port_reset_pulse(RESET_REG_MIN);
      repeat (phase)
        @(posedge reg_clk);
      set_register(A_READ_WINDOW, 100 + phase);
      check_registers($sformatf("access right after reg_rst_n, phase %0d", phase), -1, 0, 0, 1'b0);
    end
  endtask

  // TEST: RESETS IN TRAFFIC
  bit traffic_on = 1'b0;

  task automatic background_traffic();
    bit [31:0] value;
    traffic_on = 1'b1;
    read_gap_pct = 80;
    fork
      while (traffic_on) begin
        lissajous_sample();
      end
      while (traffic_on) begin
        if (read_queue.size() < 4)
          read_queue.push_back($urandom_range(4095));
        @(negedge clk);
      end
      while (traffic_on) begin
        reg_read(A_ENTRY_COUNT, value);
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    repeat (4)
      @(negedge clk);
    wait_reads_done();
    while (host_serving != host_ticket)
      @(negedge reg_clk);
    read_gap_pct = 0;
  endtask

  // Random pins with no reset, then both resets at their minimum length with a
  // sample, a read and a register read waiting for the first cycle after them.
  task automatic random_start();
    int length;
    bit [31:0] value;
    drivers_on = 1'b0;
    length = 20 + $urandom_range(200);
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      smp_valid = 1'($urandom);
      smp_x = 15'($urandom);
      smp_y = 14'($urandom);
      rd_valid = 1'($urandom);
      rd_addr = 12'($urandom);
      reg_req = 1'($urandom);
    end
    @(negedge clk);
    smp_valid = 1'b0;
    rd_valid = 1'b0;
    reg_req = 1'b0;
    drivers_on = 1'b1;
    feed(500, 500, 0, 1'b1);
    feed(520, 530, 200, 1'b0);
    read_queue.push_back(0);
    fork
      core_reset_pulse(RESET_CLK_MIN);
      begin
        repeat ($urandom_range(8))
          @(posedge clk);
        port_reset_pulse(RESET_REG_MIN);
      end
      begin
        wait (core_reset_edges > 0 && port_reset_edges > 0);
        checks_on = 1'b1;
      end
    join
    reg_read(A_CONFIG, value);
    if (value[3:0] < 4 || value[3:0] > 6)
      fail($sformatf("first read after the resets returns CONFIG %h", value));
  endtask

  task automatic test_reset_traffic();
    int offset;
    bit [31:0] value;

    // mid-traffic reg_rst_n alone: the core keeps going
    start_snapshots();
    background_traffic();
    repeat (3000 + $urandom_range(1000))
      @(negedge clk);
    host_drop_on_reset = 1'b1;
    port_reset_pulse(RESET_REG_MIN);
    host_drop_on_reset = 1'b0;
    reg_read(A_CONFIG, value);
    if (value[3:0] != engines[3:0])
      fail($sformatf("first read after reg_rst_n returns %h", value));
    repeat (1500)
      @(negedge clk);
    stop_traffic();
    flush_and_wait("after reg_rst_n in traffic");
    check_counters("after reg_rst_n in traffic");
    check_image("after reg_rst_n in traffic");

    // mid-traffic rst_n alone, with a sample, a read and a register access waiting
    background_traffic();
    repeat (2500 + $urandom_range(1000))
      @(negedge clk);
    core_reset_pulse(RESET_CLK_MIN);
    traffic_on = 1'b0;
    sample_queue.delete();
    feed(1000, 1000, 0, 1'b1);
    feed(1100, 1050, 255, 1'b0);
    read_queue.push_back(3 * 8 + 1);
    reg_read(A_COV_SHIFT, value);
    if (value != 4)
      fail($sformatf("first read after rst_n returns COV_SHIFT %h", value));
    stop_traffic();
    flush_and_wait("after rst_n in traffic");
    check_counters("after rst_n in traffic");
    check_image("after rst_n in traffic");

    // both resets together in traffic, at random offsets within a few cycles
    background_traffic();
    repeat (2500 + $urandom_range(1000))
      @(negedge clk);
    offset = $urandom_range(6);
    host_drop_on_reset = 1'b1;
    fork
      core_reset_pulse(RESET_CLK_MIN);
      begin
        repeat (offset)
          @(posedge clk);
        port_reset_pulse(RESET_REG_MIN);
      end
    join
    host_drop_on_reset = 1'b0;
    traffic_on = 1'b0;
    sample_queue.delete();
    feed(2000, 1000, 0, 1'b1);
    feed(2100, 1050, 255, 1'b0);
    read_queue.push_back(7 * 8 + 2);
    reg_read(A_DECAY_SHIFT, value);
    if (value != 3)
      fail($sformatf("first read after both resets returns DECAY_SHIFT %h", value));
    stop_traffic();
    flush_and_wait("after both resets in traffic");
    check_counters("after both resets in traffic");
    check_image("after both resets in traffic");

    // rst_n cutting back-to-back reads, so responses are due in every cycle of the reset's start
    for (int cut = 0; cut < 3; cut++) begin
      int done_before;
      int waited;
      read_gap_pct = 0;
      for (int i = 0; i < 48; i++)
        read_queue.push_back($urandom_range(4095));
      done_before = reads_done;
      waited = 0;
      while (reads_done < done_before + 8 && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (reads_done < done_before + 8)
        fail("read stream before rst_n: no responses");
      repeat (cut)
        @(negedge clk);
      core_reset_pulse(RESET_CLK_MIN);
      read_queue.delete();
      wait_sweep_done();
      wait_reads_done();
    end
    check_tiles(0, 7, "reads after rst_n cut a read stream");
  endtask

  // WATCHDOG
  initial begin
    #1.2ms;
    $display("BENCH FAIL watchdog: test %s still running at %0.1f ns", test_name, $realtime);
    $finish;
  end

  // MAIN
  initial begin
    longint start_cycle;
    model = new();
    reset_expectations();
    #1;
    $display("test %s, seed %0d, clk %0.2f ns, reg_clk %0.2f ns with phase %0d ps", test_name, seed, period_ns,
             reg_period_ns, reg_phase_ps);
    void'($urandom(seed));

    if (test_name == "reset_traffic") begin
      random_start();
    end else begin
      reset_both();
    end
    wait_sweep_done();
    read_config();
    start_cycle = cycle;

    case (test_name)
      "workload": test_workload();
      "slow": test_slow();
      "rates": begin
        test_rates();
        restart("read window");
        test_window_taken();
        restart("STATUS at closes");
        test_status_close();
        test_flush_absorb();
      end
      "fade": test_fade();
      "geometry": test_geometry();
      "engines": begin
        test_engines();
        restart("piece_reads");
        test_piece_reads();
      end
      "piece_reads": test_piece_reads();
      "reg_cut_core": test_reg_cut_core();
      "reg_cut_port": test_reg_cut_port();
      "reset_traffic": test_reset_traffic();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle - start_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
