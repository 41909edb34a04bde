// Core-clock register file with the flush timers and event counters.
module rast_regs #(
  parameter int NUM_ENGINES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS FROM THE REGISTER PORT
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [5:0]  access_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_wdata,   // no register field above bit 23
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] access_rdata,

  // SETTINGS
  output logic [2:0]  decay_shift,
  output logic [3:0]  cov_shift,
  output logic [15:0] read_window,
  output logic        flush_req,

  // EVENTS
  input  logic        sample_accept,
  input  logic        batch_close,
  input  logic        entry_write,
  input  logic        merge_done,
  input  logic        merge_stall,
  input  logic        bin_stall,

  // STATUS
  input  logic        sweep_busy,
  input  logic        batch_open,
  input  logic        replay_busy,
  input  logic        merge_busy,
  input  logic        front_busy      // a sample in the front end or a flush pending
);

  // ADDRESS MAP
  localparam logic [5:0] ADDR_CONTROL      = 6'h00;
  localparam logic [5:0] ADDR_DECAY_SHIFT  = 6'h01;
  localparam logic [5:0] ADDR_COV_SHIFT    = 6'h02;
  localparam logic [5:0] ADDR_DECAY_PERIOD = 6'h03;
  localparam logic [5:0] ADDR_IDLE_TIMEOUT = 6'h04;
  localparam logic [5:0] ADDR_READ_WINDOW  = 6'h05;
  localparam logic [5:0] ADDR_STATUS       = 6'h06;
  localparam logic [5:0] ADDR_MERGE_COUNT  = 6'h07;
  localparam logic [5:0] ADDR_ENTRY_COUNT  = 6'h08;
  localparam logic [5:0] ADDR_SAMPLE_COUNT = 6'h09;
  localparam logic [5:0] ADDR_MERGE_STALL  = 6'h0A;
  localparam logic [5:0] ADDR_BIN_STALL    = 6'h0B;
  localparam logic [5:0] ADDR_CONFIG       = 6'h0C;

  // WRITE DECODE
  logic write_access;
  logic flush_write;
  logic clear_counters;

  assign write_access   = access_valid && access_write;
  assign flush_write    = write_access && (access_addr == ADDR_CONTROL) && access_wdata[0];
  assign clear_counters = write_access && (access_addr == ADDR_CONTROL) && access_wdata[1];

  // SETTINGS REGISTERS
  logic [23:0] decay_period;
  logic [15:0] idle_timeout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decay_shift  <= 3'd3;
      cov_shift    <= 4'd4;
      decay_period <= 24'd0;
      idle_timeout <= 16'd0;
      read_window  <= 16'd64;
    end else if (write_access) begin
      case (access_addr)
        ADDR_DECAY_SHIFT:  decay_shift  <= access_wdata[2:0];
        ADDR_COV_SHIFT:    cov_shift    <= access_wdata[3:0];
        ADDR_DECAY_PERIOD: decay_period <= access_wdata[23:0];
        ADDR_IDLE_TIMEOUT: idle_timeout <= access_wdata[15:0];
        ADDR_READ_WINDOW:  read_window  <= access_wdata[15:0];
        default: ;
      endcase
    end
  end

  // DECAY TIMER
  // The timer makes one request per period and then waits for the close. The
  // binner clears its pending flag a cycle before batch_close reaches us, so a
  // request repeated in that cycle would open a second, empty batch.
  logic [23:0] decay_count;   // cycles since the last batch close or the end of the image clear
  logic        decay_fired;
  logic        decay_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decay_count <= 24'd0;
      decay_fired <= 1'b0;
    end else if (batch_close || sweep_busy) begin
      decay_count <= 24'd0;
      decay_fired <= 1'b0;
    end else begin
      if (decay_count != 24'hFFFFFF) begin
        decay_count <= decay_count + 24'd1;
      end
      if (decay_fire) begin
        decay_fired <= 1'b1;
      end
    end
  end

  assign decay_fire = (decay_period != 24'd0)
                   && (decay_count >= decay_period - 24'd1)
                   && !decay_fired
                   && !batch_close
                   && !sweep_busy;

  // IDLE TIMER
  logic [15:0] idle_count;    // cycles since the last accepted sample
  logic        idle_fired;    // one request per idle period
  logic        idle_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= 16'd0;
      idle_fired <= 1'b0;
    end else if (sample_accept) begin
      idle_count <= 16'd0;
      idle_fired <= 1'b0;
    end else begin
      if (idle_count != 16'hFFFF) begin
        idle_count <= idle_count + 16'd1;
      end
      if (idle_fire) begin
        idle_fired <= 1'b1;
      end
    end
  end

  assign idle_fire = (idle_timeout != 16'd0)
                  && (idle_count >= idle_timeout - 16'd1)
                  && batch_open
                  && !batch_close
                  && !idle_fired;

  // FLUSH REQUEST
  assign flush_req = flush_write || decay_fire || idle_fire;

  // EVENT REGISTERS
  // Events and the clear are registered before the counters, so the units' pulse logic does not
  // share a cycle with a 32-bit increment. Both move by one cycle, so their order is kept.
  logic merge_done_event;
  logic entry_event;
  logic sample_event;
  logic merge_stall_event;
  logic bin_stall_event;
  logic clear_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_done_event  <= 1'b0;
      entry_event       <= 1'b0;
      sample_event      <= 1'b0;
      merge_stall_event <= 1'b0;
      bin_stall_event   <= 1'b0;
      clear_event       <= 1'b0;
    end else begin
      merge_done_event  <= merge_done;
      entry_event       <= entry_write;
      sample_event      <= sample_accept;
      merge_stall_event <= merge_stall;
      bin_stall_event   <= bin_stall;
      clear_event       <= clear_counters;
    end
  end

  // EVENT COUNTERS
  logic [31:0] merge_count;
  logic [31:0] entry_count;
  logic [31:0] sample_count;
  logic [31:0] merge_stall_count;
  logic [31:0] bin_stall_count;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_event) begin
      merge_count       <= 32'd0;
      entry_count       <= 32'd0;
      sample_count      <= 32'd0;
      merge_stall_count <= 32'd0;
      bin_stall_count   <= 32'd0;
    end else begin
      if (merge_done_event) begin
        merge_count <= merge_count + 32'd1;
      end
      if (entry_event) begin
        entry_count <= entry_count + 32'd1;
      end
      if (sample_event) begin
        sample_count <= sample_count + 32'd1;
      end
      if (merge_stall_event) begin
        merge_stall_count <= merge_stall_count + 32'd1;
      end
      if (bin_stall_event) begin
        bin_stall_count <= bin_stall_count + 32'd1;
      end
    end
  end

  // STATUS
  logic [4:0] status;

  assign status[0] = sweep_busy;
  assign status[1] = batch_open;
  assign status[2] = replay_busy;
  assign status[3] = merge_busy;
  assign status[4] = !(|status[3:0]) && !flush_req && !front_busy;

  // READ MUX
  always_comb begin
    access_rdata = 32'd0;
    case (access_addr)
      ADDR_DECAY_SHIFT:  access_rdata[2:0]  = decay_shift;
      ADDR_COV_SHIFT:    access_rdata[3:0]  = cov_shift;
      ADDR_DECAY_PERIOD: access_rdata[23:0] = decay_period;
      ADDR_IDLE_TIMEOUT: access_rdata[15:0] = idle_timeout;
      ADDR_READ_WINDOW:  access_rdata[15:0] = read_window;
      ADDR_STATUS:       access_rdata[4:0]  = status;
      ADDR_MERGE_COUNT:  access_rdata      = merge_count;
      ADDR_ENTRY_COUNT:  access_rdata      = entry_count;
      ADDR_SAMPLE_COUNT: access_rdata      = sample_count;
      ADDR_MERGE_STALL:  access_rdata      = merge_stall_count;
      ADDR_BIN_STALL:    access_rdata      = bin_stall_count;
      ADDR_CONFIG:       access_rdata[3:0] = 4'(NUM_ENGINES);
      default: ;
    endcase
  end

endmodule
