module core_regs #(
  parameter int N_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  input  logic         xfer_req,
  input  logic         xfer_we,
  input  logic [11:0]  xfer_addr,
  input  logic [31:0]  xfer_wdata,
  output logic         xfer_ack,
  output logic [31:0]  xfer_rdata,

  output logic         arm_write,
  output logic [7:0]   arm_expected,
  output logic [7:0]   arm_seq,
  output logic         capture_stop,
  output logic         flush,
  input  logic [7:0]   window_starts,
  input  logic [7:0]   next_seq,
  input  logic         capture_enabled,
  input  logic         capturing,

  input  logic         overrun,
  input  logic         gap_stale,
  input  logic         gap_order,
  input  logic         arm_late,
  input  logic         time_lost,
  input  logic         dump_access_error,

  output logic         hold_req,
  output logic [8:0]   channels,
  output logic [7:0]   state_channel,
  output logic         state_load,
  output logic         state_commit,
  output logic [127:0] state_words,
  input  logic         hold_grant,
  input  logic [17:0]  hold_info,
  input  logic         replay_busy,
  input  logic         extrap_busy,
  input  logic         gap_wait,
  input  logic         state_loaded,
  input  logic [127:0] state_read,

  output logic         read_write,
  output logic [7:0]   read_value,
  input  logic [7:0]   write_pointer,
  input  logic [7:0]   read_pointer,
  input  logic         dump_ready,

  output logic         irq,
  output logic         epoch
);

  localparam logic [11:0] A_ID            = 12'h000;
  localparam logic [11:0] A_CTRL          = 12'h001;
  localparam logic [11:0] A_STATUS        = 12'h002;
  localparam logic [11:0] A_ERRORS        = 12'h003;
  localparam logic [11:0] A_IRQ_ENABLE    = 12'h004;
  localparam logic [11:0] A_ARM           = 12'h005;
  localparam logic [11:0] A_WINDOW_STARTS = 12'h006;
  localparam logic [11:0] A_CHANNELS      = 12'h007;
  localparam logic [11:0] A_SAMPLE_CYCLES = 12'h008;
  localparam logic [11:0] A_DUMP_WRITE    = 12'h009;
  localparam logic [11:0] A_DUMP_READ     = 12'h00A;
  localparam logic [11:0] A_HOLD_INFO     = 12'h00B;
  localparam logic [11:0] A_STATE_CHANNEL = 12'h00C;
  localparam logic [11:0] A_STATE_COMMAND = 12'h00D;
  localparam logic [11:0] A_STATE_WORD    = 12'h010;

  // request from the port clock, whose fields stay stable while it is high
  logic handshake_rst_n;
  logic req_seen;
  logic access;
  logic write;

  assign handshake_rst_n = rst_n && port_rst_n;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (xfer_req),
    .q     (req_seen)
  );

  assign access = req_seen && !xfer_ack;
  assign write = access && xfer_we;

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      xfer_ack <= 1'b0;
    end else if (access) begin
      xfer_ack <= 1'b1;
    end else if (!req_seen) begin
      xfer_ack <= 1'b0;
    end
  end

  // registers
  logic [5:0]  errors;
  logic [6:0]  irq_enable;
  logic [5:0]  sample_cycles;
  logic [5:0]  error_set;
  logic        access_error;
  logic        command_ok;
  logic        flush_request;
  logic        channels_request;
  logic        command_request;

  assign flush_request = write && xfer_addr == A_CTRL && xfer_wdata[2];
  assign channels_request = write && xfer_addr == A_CHANNELS;
  assign command_request = write && xfer_addr == A_STATE_COMMAND && (xfer_wdata == 32'd1 || xfer_wdata == 32'd2);
  assign command_ok = hold_grant;
  assign error_set = {time_lost, arm_late, access_error || dump_access_error, gap_order, gap_stale, overrun};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= 6'd0;
      irq_enable <= 7'd0;
      sample_cycles <= 6'd32;
      hold_req <= 1'b0;
      channels <= 9'd0;
      state_channel <= 8'd0;
      access_error <= 1'b0;
      arm_write <= 1'b0;
      capture_stop <= 1'b0;
      flush <= 1'b0;
      read_write <= 1'b0;
      state_load <= 1'b0;
      state_commit <= 1'b0;
      irq <= 1'b0;
    end else begin
      arm_write <= write && xfer_addr == A_ARM;
      capture_stop <= write && xfer_addr == A_CTRL && xfer_wdata[0];
      flush <= flush_request && command_ok;
      read_write <= write && xfer_addr == A_DUMP_READ;
      state_load <= command_request && command_ok && xfer_wdata[1:0] == 2'd1;
      state_commit <= command_request && command_ok && xfer_wdata[1:0] == 2'd2;
      access_error <= ((flush_request || command_request) && !command_ok) ||
                      (channels_request && (!command_ok || xfer_wdata[8:0] > 9'd256));
      if (write && xfer_addr == A_ERRORS) begin
        errors <= (errors & ~xfer_wdata[5:0]) | error_set;
      end else begin
        errors <= errors | error_set;
      end
      if (write && xfer_addr == A_CTRL) begin
        hold_req <= xfer_wdata[1];
      end
      if (write && xfer_addr == A_IRQ_ENABLE) begin
        irq_enable <= {xfer_wdata[13:8], xfer_wdata[0]};
      end
      if (write && xfer_addr == A_SAMPLE_CYCLES) begin
        sample_cycles <= xfer_wdata[5:0];
      end
      if (channels_request && command_ok && xfer_wdata[8:0] <= 9'd256) begin
        channels <= xfer_wdata[8:0];
      end
      if (write && xfer_addr == A_STATE_CHANNEL) begin
        state_channel <= xfer_wdata[7:0];
      end
      irq <= (dump_ready && irq_enable[0]) || |(errors & irq_enable[6:1]);
    end
  end

  always_ff @(posedge clk) begin
    if (write && xfer_addr == A_ARM) begin
      arm_expected <= xfer_wdata[15:8];
      arm_seq <= xfer_wdata[7:0];
    end
    if (write && xfer_addr == A_DUMP_READ) begin
      read_value <= xfer_wdata[7:0];
    end
  end

  // staging words of a channel state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_words <= 128'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (write && xfer_addr == A_STATE_WORD + 12'(k)) begin
          state_words[32 * k +: 32] <= xfer_wdata;
        end else if (state_loaded) begin
          state_words[32 * k +: 32] <= state_read[32 * k +: 32];
        end
      end
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    case (xfer_addr)
      A_ID:            read_data = {24'h6BB001, 8'(N_LANES)};
      A_CTRL:          read_data = {30'd0, hold_req, 1'b0};
      A_STATUS:        read_data = {25'd0, extrap_busy, replay_busy, capturing, capture_enabled, gap_wait, hold_grant, dump_ready};
      A_ERRORS:        read_data = {26'd0, errors};
      A_IRQ_ENABLE:    read_data = {18'd0, irq_enable[6:1], 7'd0, irq_enable[0]};
      A_ARM:           read_data = {16'd0, window_starts, next_seq};
      A_WINDOW_STARTS: read_data = {24'd0, window_starts};
      A_CHANNELS:      read_data = {23'd0, channels};
      A_SAMPLE_CYCLES: read_data = {26'd0, sample_cycles};
      A_DUMP_WRITE:    read_data = {24'd0, write_pointer};
      A_DUMP_READ:     read_data = {24'd0, read_pointer};
      A_HOLD_INFO:     read_data = {14'd0, hold_info};
      A_STATE_CHANNEL: read_data = {24'd0, state_channel};
      A_STATE_WORD:    read_data = state_words[31:0];
      A_STATE_WORD + 12'd1: read_data = state_words[63:32];
      A_STATE_WORD + 12'd2: read_data = state_words[95:64];
      A_STATE_WORD + 12'd3: read_data = state_words[127:96];
      default:         read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      xfer_rdata <= xfer_we ? 32'd0 : read_data;
    end
  end

  // epoch timer
  logic [5:0]  cycle_count;
  logic [11:0] period_count;
  logic [5:0]  cycle_last;
  logic        period_end;

  assign cycle_last = sample_cycles < 6'd2 ? 6'd1 : sample_cycles - 6'd1;
  assign period_end = cycle_count >= cycle_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 6'd0;
      period_count <= 12'd0;
      epoch <= 1'b0;
    end else begin
      epoch <= period_end && period_count == 12'd4091;
      if (period_end) begin
        cycle_count <= 6'd0;
        period_count <= period_count == 12'd4091 ? 12'd0 : period_count + 12'd1;
      end else begin
        cycle_count <= cycle_count + 6'd1;
      end
    end
  end

endmodule
