// Piece and head SRAMs of both buffers, shared between binner and replay by active buffer.
module rast_piece_store
  import rast_pkg::*;
(
  input  logic                         clk,
  input  logic                         test_mode,
  input  logic                         active_buf,

  input  logic                         pw_valid,
  input  logic [SLOT_W-1:0]            pw_slot,
  input  logic [ENTRY_W-1:0]           pw_data,
  input  logic                         hr_valid,
  input  logic [TILE_W-1:0]            hr_tile,
  output logic [15:0]                  hr_data,
  input  logic                         hw_valid,
  input  logic [TILE_W-1:0]            hw_tile,
  input  logic [15:0]                  hw_data,

  input  logic [1:0]                   pr_valid,
  input  logic [1:0][TILE_W-1:0]       pr_addr,
  output logic [1:0][ENTRY_W-1:0]      pr_data,
  input  logic                         sr_valid,
  input  logic [TILE_W-1:0]            sr_tile,
  output logic [15:0]                  sr_data
);

  // Buffer of the read issued two cycles ago, to steer the capture flops
  logic active_delay_1;
  logic active_delay_2;

  always_ff @(posedge clk) begin
    active_delay_1 <= active_buf;
    active_delay_2 <= active_delay_1;
  end

  logic [ENTRY_W-1:0] piece_capture [2][2];
  logic [15:0]        head_capture [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic is_active;

    assign is_active = (active_buf == 1'(b));

    // PIECE SRAMS
    for (genvar j = 0; j < 2; j++) begin : g_piece
      logic               write;
      logic               read;
      logic [ENTRY_W-1:0] dout;

      assign write = is_active && pw_valid && (pw_slot[0] == 1'(j));
      assign read = !is_active && pr_valid[j];

      rast_sram_512x64 u_sram (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (write || read),
        .wen       (write),
        .ren       (read),
        .addr      (is_active ? pw_slot[SLOT_W-1:1] : pr_addr[j]),
        .din       (pw_data),
        .dout      (dout)
      );

      always_ff @(posedge clk) begin
        piece_capture[b][j] <= dout;
      end
    end

    // HEAD SRAM
    // Port A reads for the binner or the scanner, port B takes the binner's writes.
    logic        head_read;
    logic        head_write;
    logic [15:0] head_dout;

    assign head_read = is_active ? hr_valid : sr_valid;
    assign head_write = is_active && hw_valid;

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
      .b_addr    (hw_tile),
      .b_din     (hw_data),
      .b_dout    ()
    );

    always_ff @(posedge clk) begin
      head_capture[b] <= head_dout;
    end
  end

  // READ DATA
  assign hr_data = active_delay_2 ? head_capture[1] : head_capture[0];
  assign sr_data = active_delay_2 ? head_capture[0] : head_capture[1];

  for (genvar j = 0; j < 2; j++) begin : g_read
    assign pr_data[j] = active_delay_2 ? piece_capture[0][j] : piece_capture[1][j];
  end

endmodule
