// Eight image banks, one per pixel row of a tile, shared by the merge, the readout and the reset sweep.
module rast_image_store
  import rast_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // MERGE
  input  logic [7:0]              merge_ren,
  input  logic [7:0]              merge_wen,
  input  logic [7:0][8:0]         merge_addr,
  input  logic [7:0][63:0]        merge_wdata,

  // READOUT
  input  logic                    read_ren,
  input  logic [2:0]              read_row,
  input  logic [TILE_W-1:0]       read_tile,

  // CAPTURED WORDS
  output logic [7:0][63:0]        bank_rdata,

  // RESET SWEEP
  output logic                    sweep_busy,
  output logic [TILE_W-1:0]       sweep_tile
);

  // RESET SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_tile <= '0;
    end else if (sweep_busy) begin
      sweep_tile <= sweep_tile + 1'b1;
      if (sweep_tile == TILE_W'(NUM_TILES - 1)) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // BANKS
  // Every bank runs its own copy of the sweep state, placed at its pins, so that no select of the
  // address and data muxes runs down the column to the other banks. The keep attribute stops
  // synthesis from merging the equal copies.
  for (genvar r = 0; r < 8; r++) begin : g_bank
    logic              sweep_here;
    logic [TILE_W-1:0] sweep_addr;
    logic              read_here;
    logic              men;
    logic              wen;
    logic              ren;
    logic [8:0]        addr;
    logic [63:0]       din;
    logic [63:0]       dout;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sweep_here <= 1'b1;
        sweep_addr <= '0;
      end else if (sweep_here) begin
        sweep_addr <= sweep_addr + 1'b1;
        if (sweep_addr == TILE_W'(NUM_TILES - 1)) begin
          sweep_here <= 1'b0;
        end
      end
    end

    assign read_here = read_ren && (read_row == 3'(r));
    assign men = sweep_here || merge_ren[r] || merge_wen[r] || read_here;
    assign wen = sweep_here || merge_wen[r];
    assign ren = !sweep_here && (merge_ren[r] || read_here);
    assign din = sweep_here ? 64'd0 : merge_wdata[r];

    always_comb begin
      if (sweep_here) begin
        addr = sweep_addr;
      end else if (merge_ren[r] || merge_wen[r]) begin
        addr = merge_addr[r];
      end else begin
        addr = read_tile;
      end
    end

    rast_sram_512x64 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .men       (men),
      .wen       (wen),
      .ren       (ren),
      .addr      (addr),
      .din       (din),
      .dout      (dout)
    );

    // Capture flop straight at the macro output, since clock-to-output leaves no room for logic.
    always_ff @(posedge clk) begin
      bank_rdata[r] <= dout;
    end
  end

endmodule
