// Piece and head SRAMs of both buffers, shared between binner and replay by active buffer.
module rast_piece_store
  import rast_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // BINNER, one cycle ahead of the SRAM pins
  input  logic                         active_next,
  input  logic                         pw_next_valid,
  input  logic [SLOT_W-1:0]            pw_next_slot,
  input  logic [ENTRY_W-1:0]           pw_next_data,
  input  logic [15:0]                  hw_next_data,
  input  logic [TILE_W-1:0]            hw_next_tile,
  input  logic                         hr_valid,
  input  logic [TILE_W-1:0]            hr_tile,
  output logic [15:0]                  hr_data,

  // REPLAY
  input  logic [1:0]                   pr_valid,
  input  logic [1:0][TILE_W-1:0]       pr_addr,
  output logic [1:0][ENTRY_W-1:0]      pr_data,
  input  logic                         sr_valid,
  input  logic [TILE_W-1:0]            sr_tile,
  output logic [15:0]                  sr_data
);

  // Buffer of the read issued two cycles ago, to steer the capture flops. The last stage has one
  // equal copy for each group of read muxes (0: head read, 1: stream read, 2 and 3: piece read
  // ports), so that each copy stands beside its own muxes; the keep attribute stops synthesis from
  // merging them.
  logic       active_buf;
  logic       active_delay_1;
  logic [3:0] active_delay_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_buf <= 1'b0;
    end else begin
      active_buf <= active_next;
    end
  end

  always_ff @(posedge clk) begin
    active_delay_1 <= active_buf;
  end

  for (genvar g = 0; g < 4; g++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      active_delay_2[g] <= active_delay_1;
    end
  end

  logic [ENTRY_W-1:0] piece_capture [2][2];
  logic [15:0]        head_capture [2];

  // Every SRAM has its own copy of the binner's write registers and of the active buffer, placed
  // at its pins, so that no input net of an SRAM runs to another SRAM. The keep attribute stops
  // synthesis from merging the equal copies.
  for (genvar b = 0; b < 2; b++) begin : g_buffer

    // PIECE SRAMS
    for (genvar j = 0; j < 2; j++) begin : g_piece
      logic               is_active;
      logic               write;
      logic [SLOT_W-2:0]  write_addr;
      logic [ENTRY_W-1:0] write_data;
      logic               read;
      logic [ENTRY_W-1:0] dout;

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          is_active <= (b == 0);
          write <= 1'b0;
        end else begin
          is_active <= (active_next == 1'(b));
          write <= (active_next == 1'(b)) && pw_next_valid && (pw_next_slot[0] == 1'(j));
        end
      end

      (* keep *)
      always_ff @(posedge clk) begin
        write_addr <= pw_next_slot[SLOT_W-1:1];
        write_data <= pw_next_data;
      end

      assign read = !is_active && pr_valid[j];

      rast_sram_512x64 u_sram (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (write || read),
        .wen       (write),
        .ren       (read),
        .addr      (is_active ? write_addr : pr_addr[j]),
        .din       (write_data),
        .dout      (dout)
      );

      always_ff @(posedge clk) begin
        piece_capture[b][j] <= dout;
      end
    end

    // HEAD SRAM
    // Port A reads for the binner or the scanner, port B takes the binner's writes.
    logic        is_active;
    logic        head_write;
    logic [TILE_W-1:0] write_tile;
    logic [15:0] write_data;
    logic        head_read;
    logic [15:0] head_dout;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        is_active <= (b == 0);
        head_write <= 1'b0;
      end else begin
        is_active <= (active_next == 1'(b));
        head_write <= (active_next == 1'(b)) && pw_next_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      write_tile <= hw_next_tile;
      write_data <= hw_next_data;
    end

    assign head_read = is_active ? hr_valid : sr_valid;

    rast_sram_2p_512x16 u_head (
      .clk       (clk),
      .test_mode (test_mode),
      .a_men     (head_read),
      .a_wen     (1'b0),
      .a_ren     (head_read),
      .a_addr    (is_active ? hr_tile : sr_tile),
      .a_din     (16'd0),
      .a_dout    (head_dout),
      .b_men     (head_write),
      .b_wen     (head_write),
      .b_ren     (1'b0),
      .b_addr    (write_tile),
      .b_din     (write_data),
      .b_dout    ()
    );

    always_ff @(posedge clk) begin
      head_capture[b] <= head_dout;
    end
  end

  // READ DATA
  assign hr_data = active_delay_2[0] ? head_capture[1] : head_capture[0];
  assign sr_data = active_delay_2[1] ? head_capture[0] : head_capture[1];

  for (genvar j = 0; j < 2; j++) begin : g_read
    assign pr_data[j] = active_delay_2[2 + j] ? piece_capture[0][j] : piece_capture[1][j];
  end

endmodule
