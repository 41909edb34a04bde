// Four-phase register port on reg_clk, carried into the core clock as request and acknowledge levels.
module rast_reg_port (
  // REGISTER CLOCK SIDE
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,   // one cycle per request
  output logic        access_write,
  output logic [5:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // CORE RESET SEEN FROM REG_CLK
  logic core_ready;

  rast_reset_sync u_core_reset_sync (
    .clk         (reg_clk),
    .rst_n       (reg_rst_n),
    .other_rst_n (rst_n),
    .other_ready (core_ready)
  );

  // REQUEST PIN
  logic req_pin;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  // HANDSHAKE STATE
  logic req_level;     // request level towards the core
  logic done;          // acknowledged, waiting for reg_req to fall
  logic ack_seen;      // core acknowledge level after synchronization
  logic idle;
  logic take;
  logic complete;
  logic release_req;

  assign idle        = !req_level && !done && !ack_seen;
  assign take        = idle && req_pin;
  assign complete    = req_level && !done && ack_seen && core_ready;
  assign release_req = done && !req_pin;

  // A core reset drops the request level at once, so the core never sees a
  // request that was raised before its reset. An acknowledged request stays
  // done until reg_req falls and is not taken a second time.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_level <= 1'b0;
      done      <= 1'b0;
      reg_ack   <= 1'b0;
    end else begin
      if (!core_ready) begin
        req_level <= 1'b0;
      end else if (take) begin
        req_level <= 1'b1;
      end else if (release_req) begin
        req_level <= 1'b0;
      end

      if (complete) begin
        done <= 1'b1;
      end else if (release_req) begin
        done <= 1'b0;
      end

      reg_ack <= core_ready && (complete || (reg_ack && req_pin));
    end
  end

  // HELD ACCESS
  // The hold registers sit at the pins and load only while both sides are idle.
  // They stay frozen during reg_rst_n because the core may still be finishing
  // an access it saw before the request level fell.
  logic        hold_write;
  logic [5:0]  hold_addr;
  logic [31:0] hold_wdata;

  always_ff @(posedge reg_clk) begin
    if (reg_rst_n && idle) begin
      hold_write <= reg_we;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // READ DATA RETURN
  logic [31:0] core_rdata;

  always_ff @(posedge reg_clk) begin
    if (complete) begin
      reg_rdata <= core_rdata;
    end
  end

  // CORE SIDE
  logic req_seen;
  logic ack_level;

  rast_sync u_req_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .level_in  (req_level),
    .level_out (req_seen)
  );

  assign access_valid = req_seen && !ack_level;
  assign access_write = hold_write;
  assign access_addr  = hold_addr;
  assign access_wdata = hold_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= req_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      core_rdata <= access_rdata;
    end
  end

  // ACKNOWLEDGE BACK TO REG_CLK
  rast_sync u_ack_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .level_in  (ack_level),
    .level_out (ack_seen)
  );

endmodule
