// Tile-binned vector rasterizer with its coverage tiles, SRAMs and register port.
module rast_top
  import rast_pkg::*;
#(
  parameter int NUM_ENGINES = 4,
  localparam int SCAN_CHAINS = 2 * NUM_ENGINES + 5
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // SAMPLE INPUT
  input  logic                   smp_valid,
  output logic                   smp_ready,
  input  logic [14:0]            smp_x,
  input  logic [13:0]            smp_y,
  input  logic [7:0]             smp_intensity,
  input  logic                   smp_blank,

  // READOUT
  input  logic                   rd_valid,
  output logic                   rd_ready,
  input  logic [11:0]            rd_addr,
  output logic                   rd_rsp_valid,
  output logic [63:0]            rd_rsp_data,

  // REGISTER PORT
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [5:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,     // top chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // CORE RESET
  // The pin flop feeds the top's own units. Each tile takes the reset from a
  // flop of its own one cycle later, so the wire across the die has a full cycle.
  logic                   core_rst_n;
  logic [NUM_ENGINES-1:0] tile_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      tile_rst_n[e] <= core_rst_n;
    end
  end

  // REGISTER PORT AND REGISTERS
  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  logic [2:0]  decay_shift;
  logic [3:0]  cov_shift;
  logic [15:0] read_window;
  logic        flush_req;

  rast_reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  // FRONT END SIGNALS
  logic        sample_hold;
  logic        sample_accept;
  logic        sample_busy;

  logic        seg_valid;
  logic        seg_ready;
  logic [14:0] seg_x0;
  logic [13:0] seg_y0;
  logic [14:0] seg_x1;
  logic [13:0] seg_y1;
  logic [7:0]  seg_intensity;

  logic        piece_valid;
  logic        piece_ready;
  logic [14:0] piece_x0;
  logic [13:0] piece_y0;
  logic [14:0] piece_x1;
  logic [13:0] piece_y1;
  logic [7:0]  piece_intensity;
  logic        former_busy;

  // BATCH SIGNALS
  logic                 batch_close;
  logic                 close_buf;
  logic [NUM_TILES-1:0] occ_map_0;
  logic [NUM_TILES-1:0] occ_map_1;
  logic                 batch_open;
  logic                 entry_write;
  logic                 bin_stall;
  logic                 front_busy;
  logic [1:0]           buf_free;
  logic                 occ_clear;
  logic [TILE_W-1:0]    occ_clear_tile;

  // PIECE STORE SIGNALS
  logic                     active_next;
  logic                     pw_next_valid;
  logic [SLOT_W-1:0]        pw_next_slot;
  logic [ENTRY_W-1:0]       pw_next_data;
  logic [15:0]              hw_next_data;
  logic [TILE_W-1:0]        hw_next_tile;
  logic                     hr_valid;
  logic [TILE_W-1:0]        hr_tile;
  logic [15:0]              hr_data;
  logic [1:0]               pr_valid;
  logic [1:0][TILE_W-1:0]   pr_addr;
  logic [1:0][ENTRY_W-1:0]  pr_data;
  logic                     sr_valid;
  logic [TILE_W-1:0]        sr_tile;
  logic [15:0]              sr_data;

  // REPLAY AND MERGE SIGNALS
  logic                  replay_busy;
  logic                  own_push;
  logic [TILE_W-1:0]     own_tile;
  logic [2:0]            own_engine;
  logic [1:0]            own_tag;
  logic                  own_pop;
  logic [1:0]            scan_tag;
  logic [TILE_W:0]       scan_pos;

  logic [3:0]            merge_cov_shift;
  logic                  merge_due;
  logic                  merge_busy;
  logic                  merge_done;
  logic                  merge_stall;
  logic                  read_hold;

  // IMAGE SIGNALS
  logic [7:0]            merge_ren;
  logic [7:0]            merge_wen;
  logic [7:0][8:0]       merge_addr;
  logic [7:0][63:0]      merge_wdata;
  logic                  read_ren;
  logic [2:0]            read_row;
  logic [TILE_W-1:0]     read_tile;
  logic [7:0][63:0]      bank_rdata;
  logic                  sweep_busy;
  logic [TILE_W-1:0]     sweep_tile;

  // ENGINE SIGNALS
  logic [NUM_ENGINES-1:0]              pc_valid;
  logic [NUM_ENGINES-1:0]              pc_last;
  logic [NUM_ENGINES-1:0][PIECE_W-1:0] pc_piece;
  logic [NUM_ENGINES-1:0]              pc_credit;
  logic [NUM_ENGINES-1:0]              cap_ready;
  logic [NUM_ENGINES-1:0]              cap_start;
  logic [NUM_ENGINES-1:0][63:0]        cap_q;

  rast_regs #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .decay_shift   (decay_shift),
    .cov_shift     (cov_shift),
    .read_window   (read_window),
    .flush_req     (flush_req),
    .sample_accept (sample_accept),
    .batch_close   (batch_close),
    .entry_write   (entry_write),
    .merge_done    (merge_done),
    .merge_stall   (merge_stall),
    .bin_stall     (bin_stall),
    .sweep_busy    (sweep_busy),
    .batch_open    (batch_open),
    .replay_busy   (replay_busy),
    // A merge is due from the close: in the cycle of the registered batch_close the binner has
    // cleared its flush flag and slot count, and the merge and replay take the close one edge later.
    .merge_busy    (merge_busy || merge_due || batch_close),
    .front_busy    (front_busy)
  );

  // SAMPLE INPUT AND SEGMENT FORMER
  rast_sample_in u_sample_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_x         (smp_x),
    .smp_y         (smp_y),
    .smp_intensity (smp_intensity),
    .smp_blank     (smp_blank),
    .sample_hold   (sample_hold),
    .seg_valid     (seg_valid),
    .seg_ready     (seg_ready),
    .seg_x0        (seg_x0),
    .seg_y0        (seg_y0),
    .seg_x1        (seg_x1),
    .seg_y1        (seg_y1),
    .seg_intensity (seg_intensity),
    .sample_accept (sample_accept),
    .sample_busy   (sample_busy)
  );

  rast_former u_former (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_x0          (seg_x0),
    .seg_y0          (seg_y0),
    .seg_x1          (seg_x1),
    .seg_y1          (seg_y1),
    .seg_intensity   (seg_intensity),
    .piece_valid     (piece_valid),
    .piece_ready     (piece_ready),
    .piece_x0        (piece_x0),
    .piece_y0        (piece_y0),
    .piece_x1        (piece_x1),
    .piece_y1        (piece_y1),
    .piece_intensity (piece_intensity),
    .former_busy     (former_busy)
  );

  // BINNER AND PIECE STORE
  rast_binner u_binner (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .piece_valid     (piece_valid),
    .piece_ready     (piece_ready),
    .piece_x0        (piece_x0),
    .piece_y0        (piece_y0),
    .piece_x1        (piece_x1),
    .piece_y1        (piece_y1),
    .piece_intensity (piece_intensity),
    .flush_req       (flush_req),
    .buf_free        (buf_free),
    .occ_clear       (occ_clear),
    .occ_clear_tile  (occ_clear_tile),
    .sweep_busy      (sweep_busy),
    .sample_busy     (sample_busy),
    .former_busy     (former_busy),
    .sample_hold     (sample_hold),
    .batch_close     (batch_close),
    .close_buf       (close_buf),
    /* verilator lint_off PINCONNECTEMPTY */
    .batch_entries   (),                  // no consumer at this level
    /* verilator lint_on PINCONNECTEMPTY */
    .occ_map_0       (occ_map_0),
    .occ_map_1       (occ_map_1),
    .batch_open      (batch_open),
    .entry_write     (entry_write),
    .bin_stall       (bin_stall),
    .front_busy      (front_busy),
    .active_next     (active_next),
    .pw_next_valid   (pw_next_valid),
    .pw_next_slot    (pw_next_slot),
    .pw_next_data    (pw_next_data),
    .hw_next_data    (hw_next_data),
    .hw_next_tile    (hw_next_tile),
    .hr_valid        (hr_valid),
    .hr_tile         (hr_tile),
    .hr_data         (hr_data)
  );

  rast_piece_store u_piece_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .active_next   (active_next),
    .pw_next_valid (pw_next_valid),
    .pw_next_slot  (pw_next_slot),
    .pw_next_data  (pw_next_data),
    .hw_next_data  (hw_next_data),
    .hw_next_tile  (hw_next_tile),
    .hr_valid      (hr_valid),
    .hr_tile       (hr_tile),
    .hr_data       (hr_data),
    .pr_valid      (pr_valid),
    .pr_addr       (pr_addr),
    .pr_data       (pr_data),
    .sr_valid      (sr_valid),
    .sr_tile       (sr_tile),
    .sr_data       (sr_data)
  );

  // REPLAY
  rast_replay #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_replay (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .batch_close    (batch_close),
    .close_buf      (close_buf),
    .occ_map_0      (occ_map_0),
    .occ_map_1      (occ_map_1),
    .buf_free       (buf_free),
    .occ_clear      (occ_clear),
    .occ_clear_tile (occ_clear_tile),
    .merge_done     (merge_done),
    .replay_busy    (replay_busy),
    .sr_valid       (sr_valid),
    .sr_tile        (sr_tile),
    .sr_data        (sr_data),
    .pr_valid       (pr_valid),
    .pr_addr        (pr_addr),
    .pr_data        (pr_data),
    .own_push       (own_push),
    .own_tile       (own_tile),
    .own_engine     (own_engine),
    .own_tag        (own_tag),
    .own_pop        (own_pop),
    .scan_tag       (scan_tag),
    .scan_pos       (scan_pos),
    .pc_valid       (pc_valid),
    .pc_last        (pc_last),
    .pc_piece       (pc_piece),
    .pc_credit      (pc_credit)
  );

  // COVERAGE TILES AND CAPTURE
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_tile
    logic               res_valid;
    logic               res_seq;
    logic [2:0]         res_row_sel;
    logic               res_release;
    logic [ROW_W-1:0]   res_row;

    rast_tile u_tile (
      .clk         (clk),
      .rst_n       (tile_rst_n[e]),
      .pc_valid    (pc_valid[e]),
      .pc_last     (pc_last[e]),
      .pc_piece    (pc_piece[e]),
      .pc_credit   (pc_credit[e]),
      .res_valid   (res_valid),
      .res_seq     (res_seq),
      .res_row_sel (res_row_sel),
      .res_release (res_release),
      .res_row     (res_row),
      .scan_en     (scan_en),
      .scan_in     (scan_in[2*e +: 2]),
      .scan_out    (scan_out[2*e +: 2])
    );

    rast_capture u_capture (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .res_valid   (res_valid),
      .res_seq     (res_seq),
      .res_row     (res_row),
      .res_row_sel (res_row_sel),
      .res_release (res_release),
      .start       (cap_start[e]),
      .cov_shift   (merge_cov_shift),
      .ready       (cap_ready[e]),
      .q_row       (cap_q[e])
    );
  end

  assign scan_out[SCAN_CHAINS-1:2*NUM_ENGINES] = '0;

  // MERGE
  rast_merge #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .batch_close     (batch_close),
    .decay_shift     (decay_shift),
    .cov_shift       (cov_shift),
    .merge_cov_shift (merge_cov_shift),
    .own_push        (own_push),
    .own_tile        (own_tile),
    .own_engine      (own_engine),
    .own_tag         (own_tag),
    .own_pop         (own_pop),
    .scan_tag        (scan_tag),
    .scan_pos        (scan_pos),
    .cap_ready       (cap_ready),
    .cap_start       (cap_start),
    .cap_q           (cap_q),
    .bank_ren        (merge_ren),
    .bank_wen        (merge_wen),
    .bank_addr       (merge_addr),
    .bank_wdata      (merge_wdata),
    .bank_rdata      (bank_rdata),
    .sweep_busy      (sweep_busy),
    .sweep_tile      (sweep_tile),
    .read_hold       (read_hold),
    .merge_due       (merge_due),
    .merge_busy      (merge_busy),
    .merge_done      (merge_done),
    .merge_stall     (merge_stall)
  );

  // IMAGE AND READOUT
  rast_image_store u_image_store (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .merge_ren   (merge_ren),
    .merge_wen   (merge_wen),
    .merge_addr  (merge_addr),
    .merge_wdata (merge_wdata),
    .read_ren    (read_ren),
    .read_row    (read_row),
    .read_tile   (read_tile),
    .bank_rdata  (bank_rdata),
    .sweep_busy  (sweep_busy),
    .sweep_tile  (sweep_tile)
  );

  rast_readout u_readout (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_addr      (rd_addr),
    .rd_rsp_valid (rd_rsp_valid),
    .rd_rsp_data  (rd_rsp_data),
    .read_window  (read_window),
    .merge_due    (merge_due),
    .merge_busy   (merge_busy),
    .sweep_busy   (sweep_busy),
    .read_hold    (read_hold),
    .read_ren     (read_ren),
    .read_row     (read_row),
    .read_tile    (read_tile),
    .bank_rdata   (bank_rdata)
  );

endmodule
