module gbb #(
  parameter int N_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,
  input  logic        fe_valid,
  input  logic        fe_window,
  input  logic [31:0] gap_data,
  input  logic        gap_valid,
  output logic        gap_ready,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        irq,
  output logic        epoch,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int N_REPEATERS = (N_LANES + 1) / 2;

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // resets, each also seen from the other clock
  logic core_rst_n;
  logic port_rst_n;
  logic core_rst_port_n;
  logic port_rst_core_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (port_rst_n)
  );

  reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset_port (
    .clk        (reg_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_port_n)
  );

  reset_sync #(.SYNC_ASSERT(1'b1)) u_port_reset_core (
    .clk        (clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (port_rst_core_n)
  );

  // snapshot ring
  logic [7:0]                   snap_cs;
  logic [7:0]                   snap_we;
  logic [7:0][7:0]              snap_addr;
  logic [63:0]                  snap_wdata;
  logic [7:0][63:0]             snap_rdata;

  sram_sp_256x64 snap_ram0 (
    .clk   (clk),
    .cs    (snap_cs[0]),
    .we    (snap_we[0]),
    .addr  (snap_addr[0]),
    .wdata (snap_wdata),
    .wmask ({64{1'b1}}),
    .rdata (snap_rdata[0])
  );

  sram_sp_256x64 snap_ram1 (
    .clk   (clk),
    .cs    (snap_cs[1]),
    .we    (snap_we[1]),
    .addr  (snap_addr[1]),
    .wdata (snap_wdata),
    .wmask ({64{1'b1}}),
    .rdata (snap_rdata[1])
  );

  sram_sp_256x64 snap_ram2 (
    .clk   (clk),
    .cs    (snap_cs[2]),
    .we    (snap_we[2]),
    .addr  (snap_addr[2]),
    .wdata (snap_wdata),
    .wmask ({64{1'b1}}),
    .rdata (snap_rdata[2])
  );

  sram_sp_256x64 snap_ram3 (
    .clk   (clk),
    .cs    (snap_cs[3]),
    .we    (snap_we[3]),
    .addr  (snap_addr[3]),
    .wdata (snap_wdata),
    .wmask ({64{1'b1}}),
    .rdata (snap_rdata[3])
  );

  sram_sp_256x64 snap_ram4 (
    .clk   (clk),
    .cs    (snap_cs[4]),
    .we    (snap_we[4]),
    .addr  (snap_addr[4]),
    .wdata (snap_wdata),
    .wmask ({64{1'b1}}),
    .rdata (snap_rdata[4])
  );

  sram_sp_256x64 snap_ram5 (
    .clk   (clk),
    .cs    (snap_cs[5]),
    .we    (snap_we[5]),
    .addr  (snap_addr[5]),
    .wdata (snap_wdata),
    .wmask ({64{1'b1}}),
    .rdata (snap_rdata[5])
  );

  sram_sp_256x64 snap_ram6 (
    .clk   (clk),
    .cs    (snap_cs[6]),
    .we    (snap_we[6]),
    .addr  (snap_addr[6]),
    .wdata (snap_wdata),
    .wmask ({64{1'b1}}),
    .rdata (snap_rdata[6])
  );

  sram_sp_256x64 snap_ram7 (
    .clk   (clk),
    .cs    (snap_cs[7]),
    .we    (snap_we[7]),
    .addr  (snap_addr[7]),
    .wdata (snap_wdata),
    .wmask ({64{1'b1}}),
    .rdata (snap_rdata[7])
  );

  // capture and descriptors
  logic                         arm_write;
  logic [7:0]                   arm_expected;
  logic [7:0]                   arm_seq;
  logic                         capture_stop;
  logic                         flush;
  logic                         arm_late;
  logic                         overrun;
  logic [7:0]                   window_starts;
  logic [7:0]                   next_seq;
  logic                         capture_enabled;
  logic                         capturing;
  logic                         range_next;
  logic                         head_waiting;
  logic [7:0]                   head_seq;
  logic                         seq_wrap;
  logic                         win_open;
  logic [7:0]                   win_seq;
  logic [10:0]                  win_start_word;
  logic                         win_keep;
  logic                         win_drop;
  logic                         win_seal;
  logic                         release_valid;
  logic [11:0]                  release_words;
  logic                         seg_go;
  logic [12:0]                  seg_quarter;
  logic [9:0]                   seg_quarters;
  logic [2:0]                   seg_last_count;
  logic                         seg_ready;
  logic [N_REPEATERS-1:0]       smp_valid;
  logic [N_REPEATERS-1:0][15:0] smp_data;
  logic [N_REPEATERS-1:0][2:0]  smp_count;
  logic [N_REPEATERS-1:0]       smp_first;
  logic [N_REPEATERS-1:0]       smp_last;

  capture #(
    .N_LANES (N_LANES)
  ) u_capture (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .fe_i            (fe_i),
    .fe_q            (fe_q),
    .fe_valid        (fe_valid),
    .fe_window       (fe_window),
    .arm_write       (arm_write),
    .arm_expected    (arm_expected),
    .arm_seq         (arm_seq),
    .capture_stop    (capture_stop),
    .flush           (flush),
    .arm_late        (arm_late),
    .overrun         (overrun),
    .window_starts   (window_starts),
    .next_seq        (next_seq),
    .capture_enabled (capture_enabled),
    .capturing       (capturing),
    .range_next      (range_next),
    .head_waiting    (head_waiting),
    .head_seq        (head_seq),
    .seq_wrap        (seq_wrap),
    .win_open        (win_open),
    .win_seq         (win_seq),
    .win_start_word  (win_start_word),
    .win_keep        (win_keep),
    .win_drop        (win_drop),
    .win_seal        (win_seal),
    .release_valid   (release_valid),
    .release_words   (release_words),
    .seg_go          (seg_go),
    .seg_quarter     (seg_quarter),
    .seg_quarters    (seg_quarters),
    .seg_last_count  (seg_last_count),
    .seg_ready       (seg_ready),
    .snap_cs         (snap_cs),
    .snap_we         (snap_we),
    .snap_addr       (snap_addr),
    .snap_wdata      (snap_wdata),
    .snap_rdata      (snap_rdata),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_count       (smp_count),
    .smp_first       (smp_first),
    .smp_last        (smp_last)
  );

  logic                         replay_done;
  logic                         extrap_start;
  logic                         head_valid;
  logic                         head_replayed;
  logic [10:0]                  head_start_word;
  logic [15:0]                  head_samples;
  logic                         gap_match;
  logic [24:0]                  gap_length;
  logic                         gap_stale;
  logic                         gap_order;
  logic                         time_lost;

  desc_queue u_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .win_open        (win_open),
    .win_seq         (win_seq),
    .win_start_word  (win_start_word),
    .win_keep        (win_keep),
    .win_drop        (win_drop),
    .win_seal        (win_seal),
    .capture_enabled (capture_enabled),
    .next_seq        (next_seq),
    .flush           (flush),
    .range_next      (range_next),
    .release_valid   (release_valid),
    .release_words   (release_words),
    .gap_data        (gap_data),
    .gap_valid       (gap_valid),
    .gap_ready       (gap_ready),
    .replay_done     (replay_done),
    .extrap_start    (extrap_start),
    .head_valid      (head_valid),
    .head_waiting    (head_waiting),
    .head_replayed   (head_replayed),
    .head_seq        (head_seq),
    .head_start_word (head_start_word),
    .head_samples    (head_samples),
    .gap_match       (gap_match),
    .gap_length      (gap_length),
    .gap_stale       (gap_stale),
    .gap_order       (gap_order),
    .time_lost       (time_lost)
  );

  // correlator lanes
  logic [N_LANES-1:0]           lane_active;
  logic [N_LANES-1:0]           lane_load;
  logic [N_LANES-1:0]           lane_ready;
  logic [N_LANES-1:0]           lane_busy;
  logic [N_LANES-1:0]           lane_dump_valid;
  logic [N_LANES-1:0][31:0]     lane_dump_word;
  logic [N_LANES-1:0][127:0]    lane_state;
  logic [127:0]                 state_read;
  logic [2:0]                   dump_sel;

  for (genvar i = 0; i < N_LANES; i++) begin : g_lane
    corr_lane u_lane (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .active     (lane_active[i]),
      .load       (lane_load[i]),
      .load_state (state_read),
      .ready      (lane_ready[i]),
      .smp_valid  (smp_valid[i / 2]),
      .smp_data   (smp_data[i / 2]),
      .smp_count  (smp_count[i / 2]),
      .smp_first  (smp_first[i / 2]),
      .smp_last   (smp_last[i / 2]),
      .dump_valid (lane_dump_valid[i]),
      .dump_sel   (dump_sel),
      .dump_word  (lane_dump_word[i]),
      .busy       (lane_busy[i]),
      .state_out  (lane_state[i])
    );
  end

  // channel state ram
  logic                         state_cs;
  logic                         state_we;
  logic [7:0]                   state_addr;
  logic [127:0]                 state_wdata;
  logic [127:0]                 state_rdata;

  sram_sp_256x64 state_ram0 (
    .clk   (clk),
    .cs    (state_cs),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata[63:0]),
    .wmask ({64{1'b1}}),
    .rdata (state_rdata[63:0])
  );

  sram_sp_256x64 state_ram1 (
    .clk   (clk),
    .cs    (state_cs),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata[127:64]),
    .wmask ({64{1'b1}}),
    .rdata (state_rdata[127:64])
  );

  // channel sequencer
  logic [8:0]                   channels;
  logic                         hold_req;
  logic [7:0]                   state_channel;
  logic                         state_load;
  logic                         state_commit;
  logic [127:0]                 state_words;
  logic                         hold_grant;
  logic [17:0]                  hold_info;
  logic                         replay_busy;
  logic                         state_loaded;
  logic                         seg_start;
  logic [3:0]                   seg_ms;
  logic [11:0]                  seg_samples;
  logic [7:0]                   seg_seq;
  logic [7:0]                   seg_base;
  logic [N_LANES-1:0]           seg_records;
  logic                         records_ok;
  logic [1:0]                   outstanding;
  logic                         seg_dump;
  logic                         ex_start;
  logic [24:0]                  ex_len_active;
  logic [24:0]                  ex_len_inactive;
  logic                         ex_len_clipped;
  logic [8:0]                   ex_channels;
  logic                         ex_busy;
  logic [1:0]                   ex_slot;
  logic                         ex_rd_en;
  logic [7:0]                   ex_rd_addr;
  logic                         ex_wr_en;
  logic [7:0]                   ex_wr_addr;
  logic [127:0]                 ex_wr_data;
  logic [8:0]                   ex_done_count;

  chan_seq #(
    .N_LANES (N_LANES)
  ) u_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .head_valid      (head_valid),
    .head_replayed   (head_replayed),
    .head_seq        (head_seq),
    .head_start_word (head_start_word),
    .head_samples    (head_samples),
    .gap_match       (gap_match),
    .gap_length      (gap_length),
    .replay_done     (replay_done),
    .extrap_start    (extrap_start),
    .channels        (channels),
    .hold_req        (hold_req),
    .flush           (flush),
    .state_channel   (state_channel),
    .state_load      (state_load),
    .state_commit    (state_commit),
    .state_words     (state_words),
    .hold_grant      (hold_grant),
    .hold_info       (hold_info),
    .replay_busy     (replay_busy),
    .state_loaded    (state_loaded),
    .state_read      (state_read),
    .seg_go          (seg_go),
    .seg_quarter     (seg_quarter),
    .seg_quarters    (seg_quarters),
    .seg_last_count  (seg_last_count),
    .seg_ready       (seg_ready),
    .seg_start       (seg_start),
    .seg_ms          (seg_ms),
    .seg_samples     (seg_samples),
    .seg_seq         (seg_seq),
    .seg_base        (seg_base),
    .seg_records     (seg_records),
    .records_ok      (records_ok),
    .outstanding     (outstanding),
    .seg_dump        (seg_dump),
    .lane_active     (lane_active),
    .lane_load       (lane_load),
    .lane_ready      (lane_ready),
    .lane_busy       (lane_busy),
    .lane_dump_valid (lane_dump_valid),
    .lane_state      (lane_state),
    .ex_start        (ex_start),
    .ex_len_active   (ex_len_active),
    .ex_len_inactive (ex_len_inactive),
    .ex_len_clipped  (ex_len_clipped),
    .ex_channels     (ex_channels),
    .ex_busy         (ex_busy),
    .ex_slot         (ex_slot),
    .ex_rd_en        (ex_rd_en),
    .ex_rd_addr      (ex_rd_addr),
    .ex_wr_en        (ex_wr_en),
    .ex_wr_addr      (ex_wr_addr),
    .ex_wr_data      (ex_wr_data),
    .ex_done_count   (ex_done_count),
    .state_cs        (state_cs),
    .state_we        (state_we),
    .state_addr      (state_addr),
    .state_wdata     (state_wdata),
    .state_rdata     (state_rdata)
  );

  // gap extrapolator
  gap_extrap u_extrap (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (ex_start),
    .len_active   (ex_len_active),
    .len_inactive (ex_len_inactive),
    .channels     (ex_channels),
    .busy         (ex_busy),
    .slot         (ex_slot),
    .rd_en        (ex_rd_en),
    .rd_addr      (ex_rd_addr),
    .rd_data      (state_read),
    .wr_en        (ex_wr_en),
    .wr_addr      (ex_wr_addr),
    .wr_data      (ex_wr_data),
    .done_count   (ex_done_count)
  );

  // dump ring
  logic [2:0]                   dump_a_cs;
  logic [2:0][7:0]              dump_a_addr;
  logic [2:0][31:0]             dump_a_wdata;
  logic [2:0]                   dump_b_cs;
  logic [7:0]                   dump_b_addr;
  logic [2:0][31:0]             dump_b_rdata;
  logic                         read_write;
  logic [7:0]                   read_value;
  logic [7:0]                   write_pointer;
  logic [7:0]                   read_pointer;
  logic                         dump_ready;
  logic                         dump_access_error;

  result_buf #(
    .N_LANES (N_LANES)
  ) u_result (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .seg_start     (seg_start),
    .seg_ms        (seg_ms),
    .seg_samples   (seg_samples),
    .seg_seq       (seg_seq),
    .seg_base      (seg_base),
    .seg_records   (seg_records),
    .seg_dump      (seg_dump),
    .records_ok    (records_ok),
    .outstanding   (outstanding),
    .dump_sel      (dump_sel),
    .dump_word     (lane_dump_word),
    .dump_cs       (dump_a_cs),
    .dump_addr     (dump_a_addr),
    .dump_wdata    (dump_a_wdata),
    .read_write    (read_write),
    .read_value    (read_value),
    .write_pointer (write_pointer),
    .read_pointer  (read_pointer),
    .dump_ready    (dump_ready),
    .access_error  (dump_access_error)
  );

  sram_dp_256x32 dump_ram0 (
    .a_clk   (clk),
    .a_cs    (dump_a_cs[0]),
    .a_we    (dump_a_cs[0]),
    .a_addr  (dump_a_addr[0]),
    .a_wdata (dump_a_wdata[0]),
    .b_clk   (reg_clk),
    .b_cs    (dump_b_cs[0]),
    .b_addr  (dump_b_addr),
    .b_rdata (dump_b_rdata[0])
  );

  sram_dp_256x32 dump_ram1 (
    .a_clk   (clk),
    .a_cs    (dump_a_cs[1]),
    .a_we    (dump_a_cs[1]),
    .a_addr  (dump_a_addr[1]),
    .a_wdata (dump_a_wdata[1]),
    .b_clk   (reg_clk),
    .b_cs    (dump_b_cs[1]),
    .b_addr  (dump_b_addr),
    .b_rdata (dump_b_rdata[1])
  );

  sram_dp_256x32 dump_ram2 (
    .a_clk   (clk),
    .a_cs    (dump_a_cs[2]),
    .a_we    (dump_a_cs[2]),
    .a_addr  (dump_a_addr[2]),
    .a_wdata (dump_a_wdata[2]),
    .b_clk   (reg_clk),
    .b_cs    (dump_b_cs[2]),
    .b_addr  (dump_b_addr),
    .b_rdata (dump_b_rdata[2])
  );

  // core registers
  logic                         xfer_req;
  logic                         xfer_we;
  logic [11:0]                  xfer_addr;
  logic [31:0]                  xfer_wdata;
  logic                         xfer_ack;
  logic [31:0]                  xfer_rdata;

  core_regs #(
    .N_LANES (N_LANES)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (port_rst_core_n),
    .xfer_req          (xfer_req),
    .xfer_we           (xfer_we),
    .xfer_addr         (xfer_addr),
    .xfer_wdata        (xfer_wdata),
    .xfer_ack          (xfer_ack),
    .xfer_rdata        (xfer_rdata),
    .arm_write         (arm_write),
    .arm_expected      (arm_expected),
    .arm_seq           (arm_seq),
    .capture_stop      (capture_stop),
    .flush             (flush),
    .window_starts     (window_starts),
    .next_seq          (next_seq),
    .capture_enabled   (capture_enabled),
    .capturing         (capturing),
    .overrun           (overrun),
    .gap_stale         (gap_stale),
    .gap_order         (gap_order),
    .arm_late          (arm_late),
    .time_lost         (time_lost || seq_wrap || ex_len_clipped),
    .dump_access_error (dump_access_error),
    .hold_req          (hold_req),
    .channels          (channels),
    .state_channel     (state_channel),
    .state_load        (state_load),
    .state_commit      (state_commit),
    .state_words       (state_words),
    .hold_grant        (hold_grant),
    .hold_info         (hold_info),
    .replay_busy       (replay_busy),
    .extrap_busy       (ex_busy),
    .gap_wait          (head_replayed && !gap_match),
    .state_loaded      (state_loaded),
    .state_read        (state_read),
    .read_write        (read_write),
    .read_value        (read_value),
    .write_pointer     (write_pointer),
    .read_pointer      (read_pointer),
    .dump_ready        (dump_ready),
    .irq               (irq),
    .epoch             (epoch)
  );

  // register port
  reg_port u_port (
    .reg_clk    (reg_clk),
    .rst_n      (port_rst_n),
    .core_rst_n (core_rst_port_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .xfer_req   (xfer_req),
    .xfer_we    (xfer_we),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata),
    .dump_cs    (dump_b_cs),
    .dump_addr  (dump_b_addr),
    .dump_rdata (dump_b_rdata)
  );

endmodule
