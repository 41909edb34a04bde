// Readout port of the persistence image, served between merges at a fixed latency of four cycles.
module rast_readout
  import rast_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // READOUT PORT
  input  logic                    rd_valid,
  output logic                    rd_ready,
  input  logic [11:0]             rd_addr,          // {tile, row}
  output logic                    rd_rsp_valid,
  output logic [63:0]             rd_rsp_data,

  // ARBITRATION WITH THE MERGE
  input  logic [15:0]             read_window,
  input  logic                    merge_due,
  input  logic                    merge_busy,
  input  logic                    sweep_busy,
  output logic                    read_hold,

  // IMAGE BANKS
  output logic                    read_ren,
  output logic [2:0]              read_row,
  output logic [TILE_W-1:0]       read_tile,
  input  logic [7:0][63:0]        bank_rdata
);

  // PIN FLOPS
  logic        valid_in;
  logic        offered;                         // rd_ready as driven in the same cycle
  logic [11:0] addr_in;
  logic        transfer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      offered <= 1'b0;
    end else begin
      valid_in <= rd_valid;
      offered <= rd_ready;
    end
  end

  always_ff @(posedge clk) begin
    addr_in <= rd_addr;
  end

  assign transfer = valid_in && offered;
  assign read_ren = transfer;
  assign read_row = addr_in[2:0];
  assign read_tile = addr_in[11:3];

  // RESPONSE PIPELINE
  logic       bank_stage;
  logic       capture_stage;
  logic [2:0] bank_row;
  logic [2:0] capture_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_stage <= 1'b0;
      capture_stage <= 1'b0;
      rd_rsp_valid <= 1'b0;
    end else begin
      bank_stage <= transfer;
      capture_stage <= bank_stage;
      rd_rsp_valid <= capture_stage;
    end
  end

  always_ff @(posedge clk) begin
    bank_row <= read_row;
    capture_row <= bank_row;
    if (capture_stage) begin
      rd_rsp_data <= bank_rdata[capture_row];
    end
  end

  // READ WINDOW
  // A request seen while a merge is due holds the merge start for up to read_window cycles.
  // The merge starts in the first cycle with read_hold low, in which rd_ready is already low
  // and no read is left at the banks.
  // The window's length is taken from READ_WINDOW while no merge is due and held while one is,
  // so a write changes the next merge and never the one that is due.
  logic [15:0] window_count;
  logic [15:0] window_limit;
  logic        window_open;

  assign window_open = valid_in && (window_count < window_limit);
  assign read_hold = (merge_due && window_open) || rd_ready || transfer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= 16'd0;
      window_limit <= 16'd0;
      rd_ready <= 1'b0;
    end else begin
      if (!merge_due) begin
        window_count <= 16'd0;
        window_limit <= read_window;
      end else if (window_count != 16'hFFFF) begin
        window_count <= window_count + 16'd1;
      end
      rd_ready <= !merge_busy && !sweep_busy && (!merge_due || window_open);
    end
  end

endmodule
